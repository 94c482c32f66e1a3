// ============================================================================
// stimulus.cpp : seeded ADC stimulus generator
// ============================================================================
#include "stimulus.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>

namespace pet {

namespace {

constexpr double sample_rate = 80e6;
constexpr int pulse_span = 64;
constexpr int burst_rounds = 48;
constexpr int burst_spacing = 32;

// One generator per kind of pulse, so adding a kind leaves the others unchanged
enum Stream : uint64_t { poisson = 1, coincident = 100, edge = 101, pileup = 102, burst = 103, noise = 104 };

Random stream(uint64_t seed, uint64_t id) { return Random(seed * 0x100000001B3ull ^ (id * 0x9E3779B97F4A7C15ull)); }

double between(Random& random, double low, double high) { return low + (high - low) * random.uniform(); }

}  // namespace

std::vector<Pulse> generate_pulses(const StimulusOptions& options) {
    if (options.count == 0) throw Error("stimulus: --count must be at least 1");
    if (options.amplitude_min > options.amplitude_max) throw Error("stimulus: --amp-min above --amp-max");
    std::vector<Pulse> pulses;
    // pulse times are kept relative to the first sample to keep their precision
    const double first = 0.0;
    const double end = static_cast<double>(options.count);
    auto amplitude = [&](Random& random) { return between(random, options.amplitude_min, options.amplitude_max); };

    // Poisson pulses, starting early enough that tails reach the first sample
    if (options.rate > 0.0) {
        const double interval = sample_rate / options.rate;
        for (int c = 0; c < channels; ++c) {
            Random random = stream(options.seed, poisson + c);
            double time = first - pulse_span;
            while (true) {
                time += interval * random.exponential();
                if (time >= end) break;
                pulses.push_back({c, time, amplitude(random)});
            }
        }
    }

    // same pulse on all channels at one instant
    Random random_coincident = stream(options.seed, coincident);
    for (int i = 0; i < options.coincident; ++i) {
        double time = between(random_coincident, first, end);
        double height = amplitude(random_coincident);
        for (int c = 0; c < channels; ++c) pulses.push_back({c, time, height});
    }

    // pulses across both trigger edges of every segment
    if (options.edge_seglen > 0) {
        Random random = stream(options.seed, edge);
        const double length = options.edge_seglen;
        for (double segment = first; segment < end; segment += length)
            for (int c = 0; c < channels; ++c) {
                pulses.push_back({c, segment + between(random, 4.0, 28.0), amplitude(random)});
                pulses.push_back({c, segment + length - between(random, 4.0, 32.0), amplitude(random)});
            }
    }

    // pairs on one channel a few samples apart
    Random random_pileup = stream(options.seed, pileup);
    for (int i = 0; i < options.pileup; ++i) {
        int c = static_cast<int>(random_pileup.next() % channels);
        double time = between(random_pileup, first, end);
        pulses.push_back({c, time, amplitude(random_pileup)});
        pulses.push_back({c, time + between(random_pileup, 3.0, 14.0), amplitude(random_pileup)});
    }

    // every channel every 32 samples from mid-range, well above the backlog limit
    if (options.burst) {
        Random random = stream(options.seed, burst);
        double origin = first + std::floor(static_cast<double>(options.count) / 2);
        for (int round = 0; round < burst_rounds; ++round)
            for (int c = 0; c < channels; ++c)
                pulses.push_back({c, origin + round * burst_spacing + random.uniform(), amplitude(random)});
    }

    std::stable_sort(pulses.begin(), pulses.end(), [](const Pulse& a, const Pulse& b) {
        return a.start < b.start || (a.start == b.start && a.channel < b.channel);
    });

    return pulses;
}

namespace {

// Pulses are added to a sample in the order of the sorted list, block by
// block, so the sums and the file do not depend on the block size.
void write_samples(std::FILE* out, const StimulusOptions& options, const std::vector<Pulse>& pulses) {
    constexpr uint64_t block = 65536;
    Random random_noise = stream(options.seed, noise);
    std::array<double, channels> peaking{};
    for (int c = 0; c < channels; ++c) peaking[c] = (options.layer_b >> c) & 1 ? options.peaking_b : options.peaking_a;
    std::vector<double> signal;
    size_t first_pulse = 0;
    char line[64];

    for (uint64_t base = 0; base < options.count; base += block) {
        const uint64_t size = std::min(block, options.count - base);
        signal.assign(size * channels, 0.0);
        const long low = static_cast<long>(base), high = static_cast<long>(base + size);
        while (first_pulse < pulses.size() && static_cast<long>(std::floor(pulses[first_pulse].start)) + pulse_span < low)
            ++first_pulse;
        for (size_t j = first_pulse; j < pulses.size(); ++j) {
            const Pulse& pulse = pulses[j];
            long whole = static_cast<long>(std::floor(pulse.start));
            if (whole + 1 >= high) break;
            long from = std::max(low, whole + 1);
            long to = std::min(high, whole + pulse_span + 1);
            for (long i = from; i < to; ++i)
                signal[(i - low) * channels + pulse.channel] +=
                    pulse.amplitude * pulse_shape(static_cast<double>(i) - pulse.start, peaking[pulse.channel]);
        }

        for (uint64_t i = 0; i < size; ++i) {
            std::array<uint16_t, channels> sample{};
            for (int c = 0; c < channels; ++c) {
                double value = options.baseline + options.noise * random_noise.gaussian() + signal[i * channels + c];
                sample[c] = static_cast<uint16_t>(std::clamp<int64_t>(round_half_away(value), 0, 4095));
            }
            char* cursor = line;
            for (int c = channels - 1; c >= 0; --c) cursor += std::snprintf(cursor, 4, "%03x", sample[c]);
            *cursor++ = '\n';
            std::fwrite(line, 1, static_cast<size_t>(cursor - line), out);
        }
    }
}

}  // namespace

namespace {

std::string header(const StimulusOptions& options) {
    char text[400];
    std::snprintf(text, sizeof text,
                  "start %llu count %llu seed %llu baseline %g noise %g rate %g amp-min %g amp-max %g "
                  "coincident %d edge-pulses %d pileup %d burst %d",
                  static_cast<unsigned long long>(options.start), static_cast<unsigned long long>(options.count),
                  static_cast<unsigned long long>(options.seed), options.baseline, options.noise, options.rate,
                  options.amplitude_min, options.amplitude_max, options.coincident, options.edge_seglen,
                  options.pileup, options.burst ? 1 : 0);
    if (options.two_shapes) {
        size_t used = std::strlen(text);
        std::snprintf(text + used, sizeof text - used, " peaking-a %g peaking-b %g layer-b %04x", options.peaking_a,
                      options.peaking_b, options.layer_b);
    }
    return text;
}

}  // namespace

std::vector<Pulse> write_stimulus(const std::string& path, const StimulusOptions& options) {
    std::vector<Pulse> pulses = generate_pulses(options);
    std::FILE* out = std::fopen(path.c_str(), "w");
    if (!out) throw Error("cannot write " + path);
    std::fprintf(out, "// %s\n", header(options).c_str());
    if (options.segment_flags >= 0) std::fprintf(out, "// flags %02x\n", options.segment_flags);
    write_samples(out, options, pulses);
    if (std::ferror(out) || std::fclose(out) != 0) throw Error("write failed on " + path);

    // the pulse list holds the pulses that start inside the range
    pulses.erase(std::remove_if(pulses.begin(), pulses.end(),
                                [&](const Pulse& p) { return p.start < 0.0 || p.start >= options.count; }),
                 pulses.end());
    return pulses;
}

void write_truth(const std::string& path, const StimulusOptions& options, const std::vector<Pulse>& pulses) {
    std::FILE* out = std::fopen(path.c_str(), "w");
    if (!out) throw Error("cannot write " + path);
    std::fprintf(out, "// %s\n// channel start amplitude\n", header(options).c_str());
    for (const auto& pulse : pulses) {
        long long micro = std::llround(pulse.start * 1e6);
        std::fprintf(out, "%d %llu.%06lld %.3f\n", pulse.channel,
                     static_cast<unsigned long long>(options.start + micro / 1000000), micro % 1000000,
                     pulse.amplitude);
    }
    if (std::fclose(out) != 0) throw Error("write failed on " + path);
}

}  // namespace pet
