// ============================================================================
// core.cpp : baseline, trigger, admission and search of the chip core
// ============================================================================
#include "core.h"

#include <algorithm>

namespace pet {

constexpr uint64_t baseline_delay = 6;
constexpr int hold_reload = 30;

void Core::reset() {
    backlog_ = 0;
    sample_count_ = 0;
    first_marker_ = true;
    active_ = Config();
    index_ = 0;
    time_ = 0;
    for (auto& channel : channel_) channel.pending = Pending();
}

// ----------------------------------------------------------------------------
// Correlation engine and event builder
// ----------------------------------------------------------------------------
Search correlate(const std::array<int, taps>& window, const Slot& slot) {
    Search best;
    for (int k = 0; k < taps; ++k) best.energy += static_cast<uint32_t>(window[k] * window[k]);
    for (int p = 0; p < phases; ++p) {
        int64_t sum = 0;
        for (int k = 0; k < taps; ++k) sum += static_cast<int64_t>(window[k]) * slot[p][k];
        if (p == 0 || sum > best.correlation) {
            best.correlation = sum;
            best.phase = p;
        }
    }
    return best;
}

// q keeps 9 more bits of c than the projection c >> 18, so the truncation of
// c no longer swamps the residual of a large pulse.
int quality_of(const Search& search) {
    int64_t projection = search.correlation >> 9;
    int64_t residual = static_cast<int64_t>(search.energy) - ((projection * projection) >> 18);
    return residual < 0 ? 0 : static_cast<int>(std::min<int64_t>(residual >> 2, 4095));
}

// C and the fine phase are split from T64 = 64 (t(m) - 5) + p - O
uint64_t build_record(int channel, uint64_t coarse_time, const Search& search, bool pileup, bool layer_b,
                      int offset) {
    int64_t amplitude = std::clamp<int64_t>(search.correlation >> 17, 0, 65535);
    uint64_t fine_time = (coarse_time << 6) + static_cast<uint64_t>(static_cast<int64_t>(search.phase - offset));
    uint64_t coarse = (fine_time >> 6) & 0xFFFFFF;
    uint64_t fine = fine_time & 0x3F;
    return static_cast<uint64_t>(channel) << 60 | coarse << 36 | fine << 30 | static_cast<uint64_t>(amplitude) << 14 |
           static_cast<uint64_t>(quality_of(search)) << 2 | (pileup ? 2u : 0u) | (layer_b ? 1u : 0u);
}

// ----------------------------------------------------------------------------
// Segments and streams
// ----------------------------------------------------------------------------
void Core::run_segment(const Stimulus& stimulus, const SegmentSpec& segment, const Config& config,
                       std::vector<Item>& out) {
    run(stimulus, segment, [&](int) -> const Config& { return config; }, out);
}

void Core::run_span(const Stimulus& stimulus, const SegmentSpec& span, const std::map<int, Config>& configs,
                    std::vector<Item>& out) {
    run(stimulus, span,
        [&](int id) -> const Config& {
            auto found = configs.find(id);
            if (found == configs.end()) throw Error("unknown configuration " + std::to_string(id));
            return found->second;
        },
        out);
}

void Core::run(const Stimulus& stimulus, const SegmentSpec& span, const std::function<const Config&(int)>& lookup,
               std::vector<Item>& out) {
    const std::string name = std::string(span.stream ? "stream" : "segment") + " at time " + std::to_string(span.time);
    const int length = span.length;
    if (length < 64)
        throw Error(name + " has " + std::to_string(length) +
                    " samples; samples with seg_update must lie at least 64 apart");
    if (!stimulus.contains(span.time, length)) throw Error(name + " lies outside the stimulus");

    std::vector<Update> updates = span.updates;
    if (!span.stream) updates = {{0, span.config_id, span.flags}};
    if (updates.empty() || updates.front().offset != 0) throw Error(name + " has no update on its first sample");
    for (size_t i = 1; i < updates.size(); ++i)
        if (updates[i].offset <= updates[i - 1].offset || updates[i].offset >= length)
            throw Error(name + " has its updates out of order");

    if (span.core_reset_before) reset();
    size_t next = 0;
    for (int n = 0; n < length; ++n) {
        Control control;
        control.time = (span.time + static_cast<uint64_t>(n)) & time_mask;
        if (next < updates.size() && updates[next].offset == n) {
            control.first = true;
            control.restart = n == 0;
            control.update = true;
            control.flags = updates[next].flags;
            control.config = &lookup(updates[next].config_id);
            ++next;
        }
        control.last = !span.stream && n == length - 1;
        step(stimulus.at(span.time + static_cast<uint64_t>(n)), control, out);
    }
}

// ----------------------------------------------------------------------------
// One sample of all channels
// ----------------------------------------------------------------------------
void Core::step(const std::array<uint16_t, channels>& sample, const Control& control, std::vector<Item>& out) {
    if (control.update) {
        for (; next_load_ < loads_.size() && loads_[next_load_].time <= control.time; ++next_load_)
            library_.slot[loads_[next_load_].slot] = loads_[next_load_].data;
        if (control.config) active_ = *control.config;
        uint64_t flags = (control.flags & 0x3Fu) | (first_marker_ ? 0x40u : 0u) | (control.restart ? 0x80u : 0u);
        out.push_back({Kind::marker, (control.time & time_mask) << 16 | static_cast<uint64_t>(active_.id) << 8 | flags});
        first_marker_ = false;
    }
    if (control.restart) index_ = 0;
    time_ = control.first ? control.time : (time_ + 1) & time_mask;
    const Config& config = active_;
    const uint64_t n = index_;

    std::array<Pending, channels> request{};
    for (int c = 0; c < channels; ++c) {
        Channel& channel = channel_[c];
        Pending& trigger = channel.pending;
        const int x = sample[c];

        // restart
        if (control.restart) {
            channel.accumulator = 16 * x;
            channel.hold = 0;
            channel.armed = true;
            if (trigger.active) ++counters_.edge[c];
            trigger.active = false;
        }

        // baseline and hold
        channel.recent[n % 8] = x;
        int value = x - (channel.accumulator >> 4);
        bool over = value >= config.threshold[c];
        bool held = over || channel.hold > 0;
        if (over)
            channel.hold = hold_reload;
        else if (channel.hold > 0)
            --channel.hold;
        if (n >= baseline_delay && (!held || n < 16)) {
            int delayed = channel.recent[(n - baseline_delay) % 8];
            channel.accumulator = channel.accumulator - (channel.accumulator >> 4) + delayed;
        }
        channel.buffer[sample_count_ % 1024] = value;

        // A trigger ends before the crossing test of its sample n + 15, so a
        // crossing there starts a new trigger rather than marking pile-up.
        if (trigger.active && n == trigger.start + 15) {
            if (trigger.start < 16)
                ++counters_.edge[c];
            else
                request[c] = trigger;
            trigger.active = false;
        }

        // crossing and re-arm
        if (channel.armed && value >= config.threshold[c]) {
            channel.armed = false;
            if (trigger.active) {
                trigger.pileup = true;
                ++counters_.pileup[c];
            } else {
                bool layer_b = ((config.layer >> c) & 1) != 0;
                trigger = Pending{true, n, sample_count_, false, layer_b, layer_b ? config.slot_b : config.slot_a,
                                  layer_b ? config.offset_b : config.offset_a};
            }
        } else if (!channel.armed && value < config.rearm[c]) {
            channel.armed = true;
        }

        // seg_last ends every trigger still pending
        if (control.last && trigger.active) {
            ++counters_.edge[c];
            trigger.active = false;
        }
    }

    // admission and search
    if (sample_count_ % 16 == 15 && backlog_ > 0) --backlog_;
    TriggerSample triggered;
    triggered.time = time_;
    uint16_t listed = 0;
    if (rejects_) {
        auto found = rejects_->find(time_);
        if (found != rejects_->end()) listed = found->second;
    }
    for (int c = 0; c < channels; ++c) {
        if (!request[c].active) continue;
        const Pending& finished = request[c];
        const uint16_t bit = static_cast<uint16_t>(1u << c);
        triggered.request |= bit;
        const bool rejected = rejects_ ? (listed & bit) != 0 : backlog_ >= backlog_limit && !admit_all_;
        if (rejected) {
            if (rejects_) rejects_applied_[time_] |= bit;
            triggered.reject |= bit;
            ++counters_.busy[c];
            continue;
        }
        ++backlog_;
        ++counters_.request[c];
        counters_.backlog_high_water = std::max(counters_.backlog_high_water, backlog_);

        const auto& buffer = channel_[c].buffer;
        auto level = [&](uint64_t i) {
            if (peak_rule_.smoothing <= 1) return buffer[i % 1024];
            int sum = 0;
            for (int j = -(peak_rule_.smoothing / 2); j <= peak_rule_.smoothing / 2; ++j)
                sum += buffer[(i + static_cast<uint64_t>(j)) % 1024];
            return sum;
        };
        uint64_t peak = finished.count;
        for (uint64_t i = finished.count + 1; i <= finished.count + 5; ++i)
            if (level(i) > level(peak)) peak = i;
        auto search_at = [&](uint64_t at) {
            std::array<int, taps> window{};
            for (int k = 0; k < taps; ++k) window[k] = buffer[(at - 6 + static_cast<uint64_t>(k)) % 1024];
            return correlate(window, library_.slot[finished.slot]);
        };
        Search search = search_at(peak);

        // refit one sample earlier or later and keep the smaller residual
        if (peak_rule_.refit_end && (search.phase == 0 || search.phase == phases - 1)) {
            const uint64_t other = search.phase == 0 ? peak - 1 : peak + 1;
            const Search second = search_at(other);
            auto residual = [](const Search& fit) {
                const int64_t projection = fit.correlation >> 9;
                return static_cast<int64_t>(fit.energy) - ((projection * projection) >> 18);
            };
            if (residual(second) < residual(search)) {
                peak = other;
                search = second;
            }
        }
        uint64_t coarse_time = (time_ - (sample_count_ - peak) - 5) & time_mask;
        out.push_back({Kind::record, build_record(c, coarse_time, search, finished.pileup, finished.layer_b,
                                                               finished.offset)});
    }
    triggered.backlog = backlog_;
    triggered.count = sample_count_;
    if (triggers_ && triggered.request != 0) triggers_->push_back(triggered);
    ++sample_count_;
    ++index_;
}

}  // namespace pet
