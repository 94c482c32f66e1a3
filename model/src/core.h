// ============================================================================
// core.h : chip core rules, bit-exact
// ============================================================================
#pragma once

#include "model.h"

#include <functional>

namespace pet {

struct Counters {
    std::array<uint64_t, channels> edge{};
    std::array<uint64_t, channels> pileup{};
    std::array<uint64_t, channels> busy{};
    std::array<uint64_t, channels> request{};
    int backlog_high_water = 0;
};

struct Search {
    int phase = 0;
    int64_t correlation = 0;
    uint32_t energy = 0;
};

Search correlate(const std::array<int, taps>& window, const Slot& slot);
int quality_of(const Search& search);
uint64_t build_record(int channel, uint64_t coarse_time, const Search& search, bool pileup, bool layer_b,
                      int offset = 0);

// Event-builder variants studied for the layer B end phases.  Neither is in
// the RTL, and both stay off in every record the tools compare.
struct PeakRule {
    int smoothing = 1;          // m from a centred moving sum of this many samples
    bool refit_end = false;     // refit at m -/+ 1 on phase 0 or 63
};

// requests and rejections of one sample, as seen by trace capture, with BL
// after its admission and the sample count since the core reset
struct TriggerSample {
    uint64_t time = 0;
    uint16_t request = 0;
    uint16_t reject = 0;
    int backlog = 0;
    uint64_t count = 0;
};

class Core {
public:
    explicit Core(const Library& library, std::vector<Load> loads = {})
        : library_(library), loads_(std::move(loads)) {
        reset();
    }

    void reset();

    // one segment with the given configuration
    void run_segment(const Stimulus& stimulus, const SegmentSpec& segment, const Config& config,
                     std::vector<Item>& out);

    // a segment or a stream, configurations looked up by identifier
    void run_span(const Stimulus& stimulus, const SegmentSpec& span, const std::map<int, Config>& configs,
                  std::vector<Item>& out);

    // every request admitted, for records the backlog rule may have removed
    void set_admit_all(bool admit_all) { admit_all_ = admit_all; }

    // every request admitted except those listed by sample time, in place of the backlog rule
    void set_rejects(const std::map<uint64_t, uint16_t>* rejects) { rejects_ = rejects; }
    const std::map<uint64_t, uint16_t>& rejects_applied() const { return rejects_applied_; }

    // experimental peak rules, off unless a study sets them
    void set_peak_rule(const PeakRule& rule) { peak_rule_ = rule; }

    // every later sample with a request is appended to samples
    void record_triggers(std::vector<TriggerSample>* samples) { triggers_ = samples; }

    int backlog() const { return backlog_; }
    size_t loads_applied() const { return next_load_; }
    uint64_t sample_count() const { return sample_count_; }
    const Counters& counters() const { return counters_; }

private:
    struct Control {
        bool first = false;
        bool restart = false;
        bool update = false;
        bool last = false;
        uint64_t time = 0;
        uint8_t flags = 0;
        const Config* config = nullptr;
    };

    struct Pending {
        bool active = false;
        uint64_t start = 0;    // index since the last seg_restart
        uint64_t count = 0;    // sample count, addresses the circular buffer
        bool pileup = false;
        bool layer_b = false;
        int slot = 0;
        int offset = 0;
    };

    struct Channel {
        int accumulator = 0;
        int hold = 0;
        std::array<int, 8> recent{};
        bool armed = true;
        Pending pending;
        std::array<int, 1024> buffer{};
    };

    void run(const Stimulus& stimulus, const SegmentSpec& span,
             const std::function<const Config&(int)>& lookup, std::vector<Item>& out);
    void step(const std::array<uint16_t, channels>& sample, const Control& control, std::vector<Item>& out);

    // Loads change the library at markers and are not undone by a core reset.
    Library library_;
    std::vector<Load> loads_;
    size_t next_load_ = 0;
    int backlog_ = 0;
    uint64_t sample_count_ = 0;
    bool first_marker_ = true;
    bool admit_all_ = false;
    PeakRule peak_rule_;
    Config active_;
    uint64_t index_ = 0;
    uint64_t time_ = 0;
    std::array<Channel, channels> channel_{};
    Counters counters_;
    std::vector<TriggerSample>* triggers_ = nullptr;
    const std::map<uint64_t, uint16_t>* rejects_ = nullptr;
    std::map<uint64_t, uint16_t> rejects_applied_;
};

}  // namespace pet
