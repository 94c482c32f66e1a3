# Time resolution of the bit-exact model

The time resolution and fine-time bias of the search were measured with the
bit-exact model alone, under the baseline rule of commit a4752e8 (before) and
under the delayed baseline of the specification, Section 6.2 (after). Each
point runs 65,536 pulses: 64 noise trials at each of 1,024 start phases (16
per fine-phase step), a pulse starting at sample 200 + j / 1,024 of a
256-sample segment with baseline 400, threshold T and re-arm T / 2 (T = 100
as in the reset configuration, unless a table gives 40) and the shipped
library. The time error is C + p / 64 minus
the true start. Every pulse of every point below gave exactly one record.

## Cause

Under the old rule the hold started only at the first sample with
d_n >= T. The leading-edge samples below T (up to 99 counts each for a
200-count pulse) still entered the accumulator, so the baseline rose by a
few counts just before the trigger and the whole window was lowered before
the search. The fit then placed small pulses early, by -0.27 ns on average
at 200 counts without noise, and one phase bin was off by 0.65 ns.

## Fix

The accumulator now takes x_(n-6) instead of x_n. Six samples is the most
that a window reaches ahead of its trigger sample, so when a trigger starts
none of its window samples has entered A. The hold reload went from 24 to
30, so a crossing at n keeps x_(n-6) to x_(n+24) out of A and the tail after
the last sample above T is covered as before. Samples 1 to 5 of a segment
leave A unchanged, so the delayed sample never comes from an earlier
segment. In the RTL (`core_channel`) the delay is a 6-stage shift register
of 12-bit samples per channel, and two registered flags from a 3-bit
counter gate the accumulator update.

The cost was taken from `flow/ooc.sh chip_core OUT "clk=71" ...` (seed 1) on
commit a4752e8 and on the changed tree. The table below lists the results.

| Item                      | a4752e8    | Changed    |
|---------------------------|-----------:|-----------:|
| TRELLIS_FF (synthesis)    | 18,337     | 19,569     |
| LUT4 (synthesis)          | 12,009     | 12,049     |
| TRELLIS_COMB (placed)     | 21,181     | 21,211     |
| Fmax, target 71 MHz       | 110.55 MHz | 93.62 MHz  |

The 1,232 added flip-flops are the 16 delay lines and their flags. The
critical path of the changed tree runs from an engine coefficient register
to its multiplier (7.22 ns of its 10.68 ns in routing), and that of
a4752e8 through the dispatcher, so neither lies in the channel. The channel
placed alone (`flow/ooc.sh core_channel OUT "clk=200" ...`) reaches
185.4 MHz changed and 187.8 MHz before, limited by the circular-buffer read
in both. Only seed 1 was run, so the drop of the whole core from 110.6 to
93.6 MHz was not separated from placement spread. Both lie above the 71 MHz
target and the 53.33 MHz core clock.

## Commands

The before figures come from the model of commit a4752e8, built apart:

```
git archive a4752e8 model | tar -x -C build/before_a4752e8
make -C build/before_a4752e8/model BUILD_DIR=$PWD/build/before_a4752e8/bin
build/before_a4752e8/bin/petmodel resolution --noise S --amplitude A --trials 64 --threshold 100
```

The after figures come from the model in `model/`, built by `make -C model`,
with T = 100 except where the tables give 40:

```
build/model/petmodel resolution --noise S --amplitude A --trials 64 --threshold T
```

The reports at 200 counts without noise read as follows, before the change:

```
resolution: noise 0 counts, amplitude 200 counts, threshold 100, 1024 start phases x 64 trials, seed 1
resolution: 65536 pulses, 65536 records, 0 missed, 0 extra
resolution: rms error 0.3264 ns, mean error -0.2682 ns, standard deviation 0.1860 ns
resolution: bias max |mean| over 64 phase bins 0.6531 ns, fwhm-equivalent 0.7685 ns
```

and after it:

```
resolution: noise 0 counts, amplitude 200 counts, threshold 100, 1024 start phases x 64 trials, seed 1
resolution: 65536 pulses, 65536 records, 0 missed, 0 extra
resolution: rms error 0.0695 ns, mean error 0.0055 ns, standard deviation 0.0692 ns
resolution: bias max |mean| over 64 phase bins 0.1038 ns, fwhm-equivalent 0.1636 ns
```

## Results

The before-and-after figures are listed below, rounded from the four
decimals of the reports.

| Noise | Amplitude | RMS before | RMS after | Mean before | Mean after | Bias before | Bias after | FWHM-eq. after |
|------:|----------:|-----------:|----------:|------------:|-----------:|------------:|-----------:|---------------:|
| 0     | 200       | 0.326 ns   | 0.070 ns  | -0.268 ns   | 0.006 ns   | 0.653 ns    | 0.104 ns   | 0.164 ns       |
| 0     | 500       | 0.071 ns   | 0.062 ns  | -0.019 ns   | 0.000 ns   | 0.104 ns    | 0.067 ns   | 0.145 ns       |
| 0     | 1,000     | 0.061 ns   | 0.061 ns  | -0.001 ns   | 0.002 ns   | 0.079 ns    | 0.079 ns   | 0.142 ns       |
| 0     | 2,000     | 0.062 ns   | 0.062 ns  | 0.001 ns    | 0.002 ns   | 0.104 ns    | 0.104 ns   | 0.145 ns       |
| 0     | 3,600     | 0.061 ns   | 0.061 ns  | 0.000 ns    | 0.000 ns   | 0.104 ns    | 0.104 ns   | 0.144 ns       |
| 0     | 4,000     | 3.936 ns   | 3.936 ns  | -2.797 ns   | -2.797 ns  | 8.099 ns    | 8.099 ns   | 9.268 ns       |
| 3     | 200       | 1.034 ns   | 0.984 ns  | -0.235 ns   | 0.018 ns   | 0.743 ns    | 0.515 ns   | 2.316 ns       |
| 3     | 500       | 0.292 ns   | 0.290 ns  | -0.020 ns   | 0.004 ns   | 0.228 ns    | 0.229 ns   | 0.682 ns       |
| 3     | 1,000     | 0.129 ns   | 0.129 ns  | 0.000 ns    | 0.003 ns   | 0.142 ns    | 0.142 ns   | 0.304 ns       |
| 3     | 2,000     | 0.079 ns   | 0.079 ns  | 0.003 ns    | 0.003 ns   | 0.095 ns    | 0.095 ns   | 0.187 ns       |
| 3     | 3,600     | 0.067 ns   | 0.067 ns  | 0.003 ns    | 0.003 ns   | 0.072 ns    | 0.072 ns   | 0.158 ns       |
| 3     | 4,000     | 3.942 ns   | 3.942 ns  | -2.803 ns   | -2.803 ns  | 8.099 ns    | 8.099 ns   | 9.283 ns       |

Without noise, 200 counts now reach 0.070 ns RMS with a mean error of
0.006 ns, close to the 0.061 ns floor of the 1/64-sample fine phase
(0.056 ns for a uniform quantization error). From 1,000 counts on the
figures change by less than 0.004 ns, because a pulse of 1,000 counts or
more crosses T within 0.6 samples of its start and its edge samples below T
are small. With 3 counts of noise the mean error at 200 counts moves from
-0.235 ns to 0.018 ns, and the largest bin bias from 0.74 ns to 0.51 ns. The
remaining S-shaped bias over the fine phase at 200 counts comes from the
noise and shrinks with the noise-to-amplitude ratio.

The further points below were taken after the change only. With threshold
40 the noise-free point at 200 counts is the same as with threshold 100.

| Noise | Amplitude | Threshold | RMS error | Mean error | Bias     | FWHM-equivalent |
|------:|----------:|----------:|----------:|-----------:|---------:|----------------:|
| 0     | 3,000     | 100       | 0.061 ns  | 0.001 ns   | 0.104 ns | 0.144 ns        |
| 3     | 3,000     | 100       | 0.070 ns  | 0.003 ns   | 0.080 ns | 0.164 ns        |
| 6     | 1,000     | 100       | 0.290 ns  | 0.009 ns   | 0.247 ns | 0.682 ns        |
| 0     | 200       | 40        | 0.070 ns  | 0.006 ns   | 0.104 ns | 0.164 ns        |
| 3     | 200       | 40        | 0.983 ns  | 0.018 ns   | 0.514 ns | 2.316 ns        |

The 4,000-count points show clipping, not the baseline. A pulse of more
than 3,695 counts on the baseline of 400 exceeds 4,095 at its peak, the
clipped window fits early by 2.8 ns, and both rules give the same figures.
The 3,600-count row is the largest amplitude measured without clipping.

## Not checked

The model alone was measured. The RTL gives the model's records in the core
unit testbench (all 13 cases) and in the smoke, same_pulse and config_change
scenarios (Icarus with the FPGA set, Verilator with the behavioral set), but
its time resolution was not measured apart from that, and nothing was
measured on hardware. The pulse shape of the stimulus is the library shape itself (no shape
mismatch, no ADC aperture or clock jitter), and the baseline had 200 samples
to settle. Figures at a continuous baseline, with pile-up or with a shape
different from the library were not taken.
