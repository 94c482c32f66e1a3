# Layer B end phases: cause and two event-builder rules

With its own library (t_p = 5.25 samples, offset 48) layer B puts more
records on library phases 0 and 63 than the reference shape (t_p = 4.5,
offset 0), and the model test that asks for no more, with the bias no
larger, stays a strict expected failure (`runs/model_two_layers.md`). This
record counts why, and measures two changes of the event builder's peak
rule in the model. Neither is in the RTL or in the records the tools
compare.

Every figure comes from the model of the tree of 017c0ef with this change,
built by `make -C model`. `build/model/edge_study` (from
`model/test/edge_study.cpp`) runs the same pulses as
`petmodel resolution` (1,024 start phases x 16 trials, seed 1, threshold
100, 16,384 pulses per point) through the core with a chosen peak rule, and
reads the noise-free m of every start from the same pulse without noise. At
the defaults it reproduces the `petmodel resolution` figures (records on
phases 0 and 63, bias, RMS error) at all 12 points below, and `petmodel`
gives the same output there as the one built from 017c0ef. The bias is the largest
mean error over the 64 start-phase bins.

```
edge_study --noise N --amplitude A --peaking 4.5 [--smoothing W --refit on --list on]
edge_study --noise N --amplitude A --peaking 5.25 --library tests/cases/library_slot_b.hex --offset 48 [--refit on]
edge_study --noise N --amplitude A --peaking 5.25 --smoothing 3 --refit on [--offset O]
```

Without `--library` the tool generates the library as `petmodel library`
does, for the given offset or, if none is given, for the offset of the peak
rule.

## 1. Cause

A record is an end record when its phase is 0 or 63. The start lies outside
the window when its phase in the window of the record's m is below -0.5 or
above 63.5, so the fit clamps. The table gives, for the first-maximum rule
and the shipped libraries, the end records and, of them, those with the
start outside, those whose m differs from the m of the same pulse without
noise, and those whose m differs from the m of the unrounded pulse.

| t_p  | Amplitude | Noise | End records (0 / 63)  | Start outside | m off noise-free m | m off unrounded m |
|------|----------:|------:|-----------------------|--------------:|-------------------:|------------------:|
| 4.5  | 200       | 0     | 480 (352 / 128)       | 96            | 0                  | 64                |
| 5.25 | 200       | 0     | 928 (0 / 928)         | 624           | 0                  | 768               |
| 4.5  | 200       | 3     | 3,077 (1,470 / 1,607) | 2,774         | 2,772              | 2,769             |
| 5.25 | 200       | 3     | 4,055 (1,970 / 2,085) | 3,699         | 3,554              | 3,702             |
| 4.5  | 1,000     | 0     | 464 (352 / 112)       | 96            | 0                  | 64                |
| 5.25 | 1,000     | 0     | 576 (224 / 352)       | 64            | 0                  | 208               |
| 4.5  | 1,000     | 3     | 846 (481 / 365)       | 580           | 581                | 573               |
| 5.25 | 1,000     | 3     | 1,086 (571 / 515)     | 751           | 761                | 757               |
| 4.5  | 3,600     | 0     | 480 (416 / 64)        | 144           | 0                  | 16                |
| 5.25 | 3,600     | 0     | 576 (432 / 144)       | 128           | 0                  | 0                 |
| 4.5  | 3,600     | 3     | 526 (401 / 125)       | 199           | 172                | 168               |
| 5.25 | 3,600     | 3     | 622 (404 / 218)       | 218           | 213                | 213               |

With 3 counts of noise the stated cause holds. At 1,000 counts 761 of the
1,086 end records of layer B have an m one sample off its noise-free value,
and 718 of those have the start outside the window. Against the unrounded
m, 423 end records have m one sample earlier and 334 one sample later. At
200 counts it is 3,554 of 4,055 end records, at 3,600 counts 213 of 622. At
1,000 and 3,600 counts every record of layer B with a displaced m is an end
record, at 200 counts 3,554 of 3,772.

Without noise the cause is different. No m moves, and at 1,000 and 3,600
counts only 64 and 128 end records of layer B have the start outside the
window. A start one sample later gives the same samples one sample later,
so the first maximum repeats with a period of one sample and the starts
cover exactly 64 phases of the window of their m. The 1,024 start phases
then put exactly 512 pulses (2/64) nearest phase 0 or 63, for both shapes
at 1,000 and 3,600 counts (`edge_study` prints this count). An
unbiased fit would put about 512 records on the end phases. The fit of
layer B puts 576 there, the fit of the reference 464, so the noise-free
comparison is decided by the fit error at the two phase boundaries next to
the ends. `edge_study --list on` lists the noise-free fits at 1,000 counts
(steps of 1/16 phase). The reference's starts cover true phases -0.875 to
63.062, and the three starts at 62.500 to 62.625 are fitted to phase 62
instead of 63, 48 records fewer than 512. Layer B covers -0.188 to 63.750,
the starts at 0.500 to 0.625 are fitted to phase 0 and the one at 62.438 to
phase 63, 64 records more. These boundaries are displaced by 1/16 to 3/16
phase, less than the noise-free bias of either shape (0.079 and 0.067 ns,
0.40 and 0.34 phase).
At 200 counts two samples of the flat peak of layer B round to the same
count for more starts, the earlier one wins, and m lies one sample before
the m of the unrounded pulse for 768 of the 928 end records. The covered
phases then move up, so 896 starts lie nearest phase 63 or beyond it, 624
of them beyond 63.5.

## 2. Library side

A library can only move or reshape the 64 phases of one sample around m.
A start whose m is displaced by a sample lies 64 phases from where it
belongs, so a placement that takes in the displaced starts leaves out the
others. Offsets 40 to 56 were run at the six points (first-maximum rule,
generated libraries). No offset meets the check at every point. At 200
counts with noise every offset gives 4,017 or more end records against
3,077, and at 1,000 counts with noise 1,055 or more against 846. Each cell
of the table gives end records / bias in ns at the amplitude and noise of
its column.

| O  | 200, 0      | 200, 3        | 1,000, 0    | 1,000, 3      | 3,600, 0    | 3,600, 3    |
|---:|-------------|---------------|-------------|---------------|-------------|-------------|
| 44 | 672 / 0.299 | 4,045 / 0.941 | 1,216 / 0.690 | 1,458 / 0.459 | 1,408 / 0.885 | 1,375 / 0.604 |
| 45 | 528 / 0.104 | 4,017 / 0.889 | 944 / 0.494 | 1,274 / 0.359 | 1,136 / 0.690 | 1,098 / 0.442 |
| 46 | 496 / 0.104 | 4,047 / 0.837 | 688 / 0.299 | 1,177 / 0.283 | 912 / 0.494 | 895 / 0.315 |
| 47 | 592 / 0.287 | 4,039 / 0.785 | 512 / 0.104 | 1,090 / 0.233 | 656 / 0.299 | 691 / 0.188 |
| 48 | 928 / 0.482 | 4,055 / 0.733 | 576 / 0.067 | 1,086 / 0.182 | 576 / 0.104 | 622 / 0.088 |
| 49 | 1,072 / 0.677 | 4,024 / 0.766 | 576 / 0.214 | 1,055 / 0.214 | 464 / 0.092 | 548 / 0.079 |
| 50 | 1,392 / 0.873 | 4,069 / 0.834 | 864 / 0.372 | 1,161 / 0.276 | 656 / 0.287 | 746 / 0.201 |
| Reference | 480 / 0.104 | 3,077 / 0.587 | 464 / 0.079 | 846 / 0.132 | 480 / 0.104 | 526 / 0.066 |

Offsets 40 to 43 and 51 to 56 give more end records at every point than
44 and 50. Only offsets were run on the library side. Because a library
cannot bring a displaced start back into the window, both attempts below
change the event builder and would need an RTL change.

## 3. Attempt 1: refit at the neighbouring sample

When the fit lands on phase 0, the event builder searches the window of
m - 1 as well, and on phase 63 that of m + 1. It keeps the search with the
smaller q = S - ((c >> 9)^2 >> 18) and forms the record from its sample and
phase. Phase 0 of m + 1 lies 1/64 sample after phase 63 of m, so the two
windows continue each other, and a start displaced by one sample is fitted
in the window where it belongs. The library and offset stay those shipped.
The window of m + 1 ends at m + 10, at most n + 15, which is the sample of
the request. Each cell of the table gives end records / bias in ns / RMS
error in ns.

| Amplitude | Noise | Reference       | Layer B, first maximum | Layer B, refit  | Reference, refit |
|----------:|------:|-----------------|------------------------|-----------------|------------------|
| 200       | 0     | 480 / 0.104 / 0.070 | 928 / 0.482 / 0.097 | 624 / 0.104 / 0.066 | 480 / 0.104 / 0.069 |
| 200       | 3     | 3,077 / 0.587 / 1.004 | 4,055 / 0.733 / 1.447 | 613 / 0.053 / 0.344 | 528 / 0.059 / 0.317 |
| 1,000     | 0     | 464 / 0.079 / 0.060 | 576 / 0.067 / 0.061 | 576 / 0.067 / 0.061 | 464 / 0.043 / 0.060 |
| 1,000     | 3     | 846 / 0.132 / 0.128 | 1,086 / 0.182 / 0.171 | 566 / 0.042 / 0.090 | 480 / 0.032 / 0.086 |
| 3,600     | 0     | 480 / 0.104 / 0.061 | 576 / 0.104 / 0.062 | 576 / 0.067 / 0.060 | 480 / 0.043 / 0.060 |
| 3,600     | 3     | 526 / 0.066 / 0.067 | 622 / 0.088 / 0.070 | 566 / 0.063 / 0.063 | 479 / 0.042 / 0.062 |

With noise the refit removes most of the clamped records. At 1,000 counts layer B goes
from 1,086 to 566 end records, its bias from 0.182 to 0.042 ns and its RMS
error from 0.171 to 0.090 ns, and at 200 counts its RMS error from 1.447 to
0.344 ns. Without noise the end records do not change at 1,000 and 3,600
counts, because they are the 512 starts on the end phases plus the fit error.

The check is not met. Against the reference as it is, layer B with the
refit meets it with noise at 200 and 1,000 counts, and fails on the end
records at 200 counts without noise (624 against 480), at 1,000 counts
without noise (576 against 464), at 3,600 counts without noise (576 against
480) and at 3,600 counts with noise (566 against 526). Applied to both
layers, the refit lowers the reference as well, and layer B has more end
records at every point.

## 4. Attempt 2: peak from a three-sample sum

The first maximum is taken over s_n = d_(n-1) + d_n + d_(n+1) instead of
d_n, still over samples n to n + 5, with the first of equal maxima. Whether
m or m + 1 wins now depends on d_(m+2) - d_(m-1), about three times the
slope that decides between d_m and d_(m+1), against noise of the same size
(two samples), so noise and rounding move m less often. The sum peaks later
than d, at a_s with g(a_s) = g(a_s + 1) for the summed shape g, which gives
a_s = 4.892 samples and O = floor(64 (a_s - 4) - 1/2) = 56 for layer B, and
4.165 samples and O = 10 for the reference shape. The library is generated
for that offset by the usual rule. The attempt was run alone and with the
refit of attempt 1, with cells as in Section 3.

| Amplitude | Noise | Reference       | Layer B, sum, O 56 | Layer B, sum and refit, O 56 | Reference, sum and refit, O 10 |
|----------:|------:|-----------------|--------------------|------------------------------|--------------------------------|
| 200       | 0     | 480 / 0.104 / 0.070 | 352 / 0.104 / 0.067 | 352 / 0.104 / 0.067 | 528 / 0.092 / 0.066 |
| 200       | 3     | 3,077 / 0.587 / 1.004 | 1,529 / 0.288 / 0.451 | 536 / 0.055 / 0.344 | 564 / 0.059 / 0.316 |
| 1,000     | 0     | 464 / 0.079 / 0.060 | 480 / 0.067 / 0.061 | 480 / 0.067 / 0.060 | 528 / 0.079 / 0.060 |
| 1,000     | 3     | 846 / 0.132 / 0.128 | 569 / 0.090 / 0.097 | 485 / 0.042 / 0.090 | 546 / 0.049 / 0.086 |
| 3,600     | 0     | 480 / 0.104 / 0.061 | 496 / 0.104 / 0.062 | 496 / 0.067 / 0.060 | 512 / 0.067 / 0.060 |
| 3,600     | 3     | 526 / 0.066 / 0.067 | 493 / 0.072 / 0.065 | 490 / 0.063 / 0.063 | 527 / 0.063 / 0.062 |

The sum alone cuts the end records of layer B with noise by about half at
200 and 1,000 counts, but its bias at
3,600 counts with noise (0.072 ns) exceeds the reference's, and without
noise it has 16 records too many at 1,000 and 3,600 counts. With the refit
as well, layer B meets the check against the reference as it is at four
points and misses it by 16 end records (one start phase of 1,024) at 1,000
and 3,600 counts without noise. Applied to both layers, layer B has no more
end records than the reference at every point and fails only on the bias
at 200 counts without noise (0.104 against 0.092 ns).

With the refit, the offset no longer decides which starts are clamped,
only where the fit error near the ends falls. Offsets 50 to 62 with the sum
and the refit give 352 to 704 end records at 200 counts without noise and
441 to 629 at 1,000 counts with noise. The bias is the same at every offset
except at 200 counts with noise (0.052 to 0.065 ns). Of offsets 50 to 62
only O = 53 meets the check at all six points against the reference as it
is:

| Amplitude | Noise | Reference       | Layer B, sum and refit, O 53 |
|----------:|------:|-----------------|------------------------------|
| 200       | 0     | 480 / 0.104 / 0.070 | 416 / 0.104 / 0.067 |
| 200       | 3     | 3,077 / 0.587 / 1.004 | 520 / 0.053 / 0.344 |
| 1,000     | 0     | 464 / 0.079 / 0.060 | 464 / 0.067 / 0.061 |
| 1,000     | 3     | 846 / 0.132 / 0.128 | 441 / 0.042 / 0.090 |
| 3,600     | 0     | 480 / 0.104 / 0.061 | 448 / 0.067 / 0.060 |
| 3,600     | 3     | 526 / 0.066 / 0.067 | 449 / 0.063 / 0.063 |

This does not hold off the six points. Without noise at 300 counts layer B
has 464 end records and a bias of 0.079 ns against 448 and 0.067 ns, and at
700 counts 480 against 448. With seeds 2 and 3 (3 counts of noise) the end
records stay below the reference's, but at 3,600 counts with seed 2 the
bias is 0.062 ns against 0.057 ns, and the refit of attempt 1 gives the same
0.062 ns there. O = 53 was chosen from the six points it is judged on, so it
is not a result. The runs off the six points give end records / bias in
ns.

| Amplitude | Noise | Seed | Reference | Layer B, sum and refit, O 56 | Layer B, sum and refit, O 53 |
|----------:|------:|-----:|-----------|------------------------------|------------------------------|
| 300       | 0     | 1    | 448 / 0.067 | 480 / 0.079 | 464 / 0.079 |
| 500       | 0     | 1    | 448 / 0.067 | 512 / 0.067 | 416 / 0.067 |
| 700       | 0     | 1    | 448 / 0.104 | 480 / 0.055 | 480 / 0.055 |
| 1,500     | 0     | 1    | 480 / 0.104 | 480 / 0.067 | 448 / 0.067 |
| 2,000     | 0     | 1    | 464 / 0.104 | 496 / 0.067 | 448 / 0.067 |
| 2,500     | 0     | 1    | 480 / 0.104 | 496 / 0.067 | 448 / 0.067 |
| 3,000     | 0     | 1    | 464 / 0.104 | 496 / 0.067 | 448 / 0.067 |
| 200       | 3     | 2    | 3,083 / 0.594 | 537 / 0.061 | 474 / 0.061 |
| 1,000     | 3     | 2    | 826 / 0.139 | 495 / 0.047 | 445 / 0.047 |
| 3,600     | 3     | 2    | 518 / 0.057 | 493 / 0.062 | 449 / 0.062 |
| 200       | 3     | 3    | 3,032 / 0.571 | 526 / 0.066 | 517 / 0.066 |
| 1,000     | 3     | 3    | 823 / 0.137 | 482 / 0.040 | 443 / 0.040 |
| 3,600     | 3     | 3    | 536 / 0.065 | 489 / 0.059 | 447 / 0.059 |

## 5. Result

| Attempt                                   | Needs             | Meets the check            |
|-------------------------------------------|-------------------|----------------------------|
| Offsets 40 to 56, first maximum           | library only      | at no offset               |
| 1, refit at m -/+ 1                       | RTL               | no, 4 of 6 points fail     |
| 2, three-sample sum, O 56                 | RTL and library   | no, 3 of 6 points fail     |
| 2 with the refit, O 56                    | RTL and library   | no, 2 of 6 points fail by 16 records |
| 2 with the refit, O 53                    | RTL and library   | at the 6 points, not at 300 or 700 counts |

The noise part of the check is met by the refit at 200 and 1,000 counts, and
the refit cuts the RMS error of both shapes at 200 counts by a factor of three
to four. The noise-free part compares fit errors of 1/16 to 1/4 phase at the
boundaries next to the end phases. Every rule that finds the right m puts 512 of the 16,384 starts
nearest phases 0 and 63, and the reference's 464 at 1,000 counts is that
figure less the fit error of its own shape.

An RTL refit needs a second search for every record that lands on phase 0
or 63, with 3 counts of noise about 25 %, 7 % and 4 % of the layer B
records at 200, 1,000 and 3,600 counts, and the window of m - 1 or m + 1, which moves the window limits to n - 7 and
n + 15. The model does not charge the second search to the backlog, and the
engine load and the buffer margin were not recomputed for it.

## 6. Not done or not met

- The check stays unmet and the strict expected failure in
  `tests/model/test_layers.py` is unchanged.
- No RTL change, top-level scenario or library file was made or run.
- The refit compares q of two windows that share 15 samples. Its effect on
  pile-up records and on quality was not measured.
- Only threshold 100 and a 3-sample sum were run, apart from one run of a
  5-sample sum without the refit (layer B at O = 72, 528 to 1,095 end
  records at the six points), not followed further.
- Why the fit errs at the boundaries next to the end phases was not
  examined, only where it does at 1,000 counts.
