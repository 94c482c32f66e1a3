// ============================================================================
// edge_study.cpp : end-phase records under experimental peak rules
// ============================================================================
#include "../src/core.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

using namespace pet;

namespace {

constexpr int subphases = 1024;
constexpr int length = 256;
constexpr double pulse_start = 200.0;
constexpr double baseline = 400.0;
constexpr double sample_ns = 12.5;

struct Settings {
    double noise = 3.0;
    double amplitude = 1000.0;
    int trials = 16;
    uint64_t seed = 1;
    int threshold = 100;
    double peaking = reference_peaking;
    std::string library;
    bool has_offset = false;
    int offset = 0;
    PeakRule rule;
    bool list = false;
};

double level(const std::vector<double>& values, int i, const Settings& settings) {
    double sum = 0.0;
    for (int j = -(settings.rule.smoothing / 2); j <= settings.rule.smoothing / 2; ++j) sum += values[i + j];
    return sum;
}

// first maximum within 5 samples of the crossing, as the event builder finds it
int peak_of(const std::vector<double>& values, const Settings& settings) {
    int crossing = 16;
    while (crossing < length - 8 && values[crossing] < settings.threshold) ++crossing;
    int peak = crossing;
    for (int i = crossing + 1; i <= crossing + 5; ++i)
        if (level(values, i, settings) > level(values, peak, settings)) peak = i;
    return peak;
}

// g(t) = g(t + 1) for the smoothed sequence g, by bisection
double smoothed_delay(const Settings& settings) {
    auto g = [&](double t) {
        double sum = 0.0;
        for (int j = -(settings.rule.smoothing / 2); j <= settings.rule.smoothing / 2; ++j)
            sum += pulse_shape(t + j, settings.peaking);
        return sum;
    };
    double low = 1.0, high = 12.0;
    for (int i = 0; i < 100; ++i) {
        const double middle = 0.5 * (low + high);
        if (g(middle + 1.0) > g(middle))
            low = middle;
        else
            high = middle;
    }
    return low;
}

int run(const Settings& given) {
    Settings settings = given;
    Library library;
    const double delay = settings.rule.smoothing > 1 ? smoothed_delay(settings) : peak_delay(settings.peaking);
    if (!settings.has_offset) settings.offset = static_cast<int>(std::floor(64.0 * (delay - 4.0) - 0.5));
    if (!settings.library.empty()) {
        library.slot[0] = read_slot(settings.library);
    } else {
        SlotInfo info;
        library.slot[0] = library_slot(settings.peaking, settings.offset, &info);
        if (info.high > coefficient_max || info.low < -coefficient_max - 1)
            throw Error("coefficient outside 18 bits for offset " + std::to_string(settings.offset));
    }

    Config config;
    config.offset_a = settings.offset;
    config.threshold.fill(settings.threshold);
    config.rearm.fill(settings.threshold / 2);
    Random random(settings.seed);

    std::vector<double> bin_sum(phases, 0.0);
    std::vector<int> bin_count(phases, 0);
    std::vector<long> best_phase(phases, 0);
    double sum = 0.0, sum_squares = 0.0;
    long pulses = 0, found = 0, missed = 0, extra = 0;
    long end_records = 0, outside = 0, off_rounded = 0, off_exact = 0, end_off_rounded = 0, end_off_exact = 0,
         end_outside = 0, end_outside_off = 0, true_ends = 0;
    std::map<int, long> end_by_shift;

    for (int j = 0; j < subphases; ++j) {
        const double fraction = j / static_cast<double>(subphases);
        const double start = pulse_start + fraction;

        // m of the rounded noise-free pulse and of the exact pulse
        std::vector<double> rounded(length), exact(length);
        for (int n = 0; n < length; ++n) {
            exact[n] = settings.amplitude * pulse_shape(n - start, settings.peaking);
            rounded[n] = static_cast<double>(
                std::clamp<int64_t>(round_half_away(baseline + exact[n]), 0, 4095) - static_cast<int64_t>(baseline));
        }
        const int rounded_peak = peak_of(rounded, settings);
        const int exact_peak = peak_of(exact, settings);

        for (int done = 0; done < settings.trials; done += channels) {
            const int used = std::min(channels, settings.trials - done);
            Stimulus stimulus;
            stimulus.samples.resize(length);
            for (int n = 0; n < length; ++n)
                for (int c = 0; c < channels; ++c) {
                    double value = baseline + settings.noise * random.gaussian();
                    if (c < used) value += settings.amplitude * pulse_shape(n - pulse_start - fraction, settings.peaking);
                    stimulus.samples[n][c] = static_cast<uint16_t>(std::clamp<int64_t>(round_half_away(value), 0, 4095));
                }
            Core core(library);
            core.set_peak_rule(settings.rule);
            SegmentSpec segment;
            segment.length = length;
            std::vector<Item> items;
            core.run_segment(stimulus, segment, config, items);

            std::array<int, channels> seen{};
            for (const auto& item : items) {
                if (item.kind != Kind::record) continue;
                const int c = static_cast<int>(item.payload >> 60);
                if (c >= used || seen[c]++) {
                    ++extra;
                    continue;
                }
                const int64_t fine_time = static_cast<int64_t>((item.payload >> 36) & 0xFFFFFF) * 64 +
                                          static_cast<int64_t>((item.payload >> 30) & 0x3F);
                const double coarse = static_cast<double>((item.payload >> 36) & 0xFFFFFF);
                const double error = coarse + static_cast<double>((item.payload >> 30) & 0x3F) / 64.0 - start;
                sum += error;
                sum_squares += error * error;
                bin_sum[j * phases / subphases] += error;
                ++bin_count[j * phases / subphases];
                const int phase = static_cast<int>((fine_time + settings.offset) & 0x3F);
                ++best_phase[phase];
                ++found;

                // phase of the true start in the window of this record's m
                const int peak = static_cast<int>((fine_time + settings.offset - phase) / 64 + 5);
                const double true_phase = settings.offset + 64.0 * (start - peak + 5.0);
                const bool beyond = true_phase < -0.5 || true_phase > 63.5;
                outside += beyond;
                const double nearest = std::floor(true_phase + 0.5);
                const bool true_end = nearest <= 0.0 || nearest >= phases - 1;
                true_ends += true_end;
                if (settings.list && done + c == 0 && (true_end || phase == 0 || phase == phases - 1))
                    std::printf("edge_study: start phase %4d, m %d, true phase %7.3f, fitted phase %2d\n", j, peak,
                                true_phase, phase);
                off_rounded += peak != rounded_peak;
                off_exact += peak != exact_peak;
                if (phase == 0 || phase == phases - 1) {
                    ++end_records;
                    end_off_rounded += peak != rounded_peak;
                    end_off_exact += peak != exact_peak;
                    end_outside += beyond;
                    end_outside_off += beyond && peak != rounded_peak;
                    ++end_by_shift[peak - exact_peak];
                }
            }
            for (int c = 0; c < used; ++c) missed += seen[c] == 0;
            pulses += used;
        }
    }

    std::printf("edge_study: smoothing %d, refit %s, peaking %g, offset %d, library %s, noise %g, amplitude %g, "
                "threshold %d, %d x %d pulses\n",
                settings.rule.smoothing, settings.rule.refit_end ? "on" : "off", settings.peaking, settings.offset,
                settings.library.empty() ? "generated" : settings.library.c_str(), settings.noise, settings.amplitude,
                settings.threshold, subphases, settings.trials);
    std::printf("edge_study: %ld pulses, %ld records, %ld missed, %ld extra\n", pulses, found, missed, extra);
    if (missed > 0 || extra > 0 || found == 0) {
        std::printf("edge_study: FAIL, every pulse must give exactly one record\n");
        return 1;
    }
    double bias = 0.0;
    for (int b = 0; b < phases; ++b)
        if (bin_count[b]) bias = std::max(bias, std::fabs(bin_sum[b] / bin_count[b]));
    std::printf("edge_study: phase 0 %ld, phase 63 %ld, ends %ld, bias %.4f ns, rms %.4f ns, mean %.4f ns\n",
                best_phase[0], best_phase[63], best_phase[0] + best_phase[63], bias * sample_ns,
                std::sqrt(sum_squares / found) * sample_ns, sum / found * sample_ns);
    std::printf("edge_study: all records: %ld start outside the window, %ld m off the rounded noise-free m, "
                "%ld off the exact m\n",
                outside, off_rounded, off_exact);
    std::printf("edge_study: true start on or beyond phase 0 or 63 in the window of m: %ld\n", true_ends);
    std::printf("edge_study: end records: %ld, %ld start outside the window (%ld of them m off the rounded "
                "noise-free m), %ld m off the rounded noise-free m, %ld off the exact m\n",
                end_records, end_outside, end_outside_off, end_off_rounded, end_off_exact);
    std::printf("edge_study: end records by m minus exact m:");
    for (const auto& [shift, count] : end_by_shift) std::printf(" %+d: %ld", shift, count);
    std::printf("\n");
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    Settings settings;
    try {
        for (int i = 1; i < argc; i += 2) {
            const std::string name = argv[i];
            if (i + 1 >= argc) throw Error("option " + name + " needs a value");
            const std::string value = argv[i + 1];
            if (name == "--noise") settings.noise = std::stod(value);
            else if (name == "--amplitude") settings.amplitude = std::stod(value);
            else if (name == "--trials") settings.trials = std::stoi(value);
            else if (name == "--seed") settings.seed = std::stoull(value);
            else if (name == "--threshold") settings.threshold = std::stoi(value);
            else if (name == "--peaking") settings.peaking = std::stod(value);
            else if (name == "--library") settings.library = value;
            else if (name == "--list") settings.list = value == "on";
            else if (name == "--smoothing") settings.rule.smoothing = std::stoi(value);
            else if (name == "--offset") {
                settings.offset = std::stoi(value);
                settings.has_offset = true;
            } else if (name == "--refit") {
                if (value != "on" && value != "off") throw Error("refit must be on or off");
                settings.rule.refit_end = value == "on";
            } else {
                throw Error("unknown option " + name);
            }
        }
        if (settings.rule.smoothing < 1 || settings.rule.smoothing > 9 || settings.rule.smoothing % 2 == 0)
            throw Error("smoothing must be odd, 1 to 9");
        if (settings.trials < 1) throw Error("trials must be at least 1");
        return run(settings);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "edge_study: error: %s\n", error.what());
        std::fprintf(stderr, "usage: edge_study [--smoothing W --refit on|off --noise S --amplitude A "
                             "--trials N --seed N --threshold T --peaking TP --library FILE --offset O --list on]\n");
        return 2;
    }
}
