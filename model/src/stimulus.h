// ============================================================================
// stimulus.h : seeded ADC stimulus generator
// ============================================================================
#pragma once

#include "model.h"

namespace pet {

struct StimulusOptions {
    uint64_t seed = 1;
    uint64_t start = 0;
    uint64_t count = 0;
    double baseline = 400.0;
    double noise = 3.0;
    double rate = 250000.0;
    double amplitude_min = 200.0;
    double amplitude_max = 3000.0;
    int coincident = 0;
    int edge_seglen = 0;
    int pileup = 0;
    bool burst = false;
    double peaking_a = reference_peaking;
    double peaking_b = reference_peaking;
    uint16_t layer_b = 0;
    bool two_shapes = false;
    int segment_flags = -1;    // a segment file when 0 to 255
};

struct Pulse {
    int channel;
    double start;
    double amplitude;
};

std::vector<Pulse> write_stimulus(const std::string& path, const StimulusOptions& options);
void write_truth(const std::string& path, const StimulusOptions& options, const std::vector<Pulse>& pulses);

}  // namespace pet
