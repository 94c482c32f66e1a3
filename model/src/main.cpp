// ============================================================================
// main.cpp : petmodel command line
// ============================================================================
#include "core.h"
#include "link.h"
#include "stimulus.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <set>
#include <sstream>

using namespace pet;

namespace {

// ----------------------------------------------------------------------------
// Option parsing
// ----------------------------------------------------------------------------
class Options {
public:
    Options(int argc, char** argv, const std::set<std::string>& valued, const std::set<std::string>& switches) {
        for (int i = 2; i < argc; ++i) {
            std::string name = argv[i];
            if (switches.count(name)) {
                values_[name] = "1";
            } else if (valued.count(name)) {
                if (i + 1 >= argc) throw Error("option " + name + " needs a value");
                values_[name] = argv[++i];
            } else {
                throw Error("unknown option '" + name + "' for " + argv[1]);
            }
        }
    }
    bool has(const std::string& name) const { return values_.count(name) != 0; }
    std::string text(const std::string& name) const {
        if (!has(name)) throw Error("option " + name + " is required");
        return values_.at(name);
    }
    uint64_t number(const std::string& name, uint64_t fallback) const {
        if (!has(name)) return fallback;
        const std::string& value = values_.at(name);
        bool hex = value.size() > 2 && value[0] == '0' && (value[1] == 'x' || value[1] == 'X');
        const std::string digits = hex ? value.substr(2) : value;
        if (digits.empty() || digits.size() > 16 ||
            digits.find_first_not_of(hex ? "0123456789abcdefABCDEF" : "0123456789") != std::string::npos)
            throw Error("option " + name + " needs a whole number, got '" + value + "'");
        return std::stoull(digits, nullptr, hex ? 16 : 10);
    }
    double real(const std::string& name, double fallback) const {
        if (!has(name)) return fallback;
        const std::string& value = values_.at(name);
        char* end = nullptr;
        double result = std::strtod(value.c_str(), &end);
        if (value.empty() || *end != '\0' || !std::isfinite(result))
            throw Error("option " + name + " needs a number, got '" + value + "'");
        return result;
    }
private:
    std::map<std::string, std::string> values_;
};

// ----------------------------------------------------------------------------
// Subcommands
// ----------------------------------------------------------------------------
double peaking_option(const Options& options, const std::string& name, const char* command) {
    const double peaking = options.real(name, reference_peaking);
    if (peaking < peaking_min || peaking > peaking_max) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: peaking time %g outside the supported range %g to %g samples", command,
                      peaking, peaking_min, peaking_max);
        throw Error(text);
    }
    return peaking;
}

int offset_option(const Options& options, const std::string& name, int fallback) {
    if (!options.has(name)) return fallback;
    const std::string value = options.text(name);
    char* end = nullptr;
    long offset = std::strtol(value.c_str(), &end, 10);
    if (value.empty() || *end != '\0') throw Error("option " + name + " needs a whole number, got '" + value + "'");
    if (offset < offset_min || offset > offset_max) throw Error("option " + name + " must be -128 to 127");
    return static_cast<int>(offset);
}

int run_library(const Options& options) {
    const double peaking = peaking_option(options, "--peaking", "library");
    const int offset = offset_option(options, "--offset", derived_offset(peaking));
    SlotInfo info;
    Slot slot = library_slot(peaking, offset, &info);
    if (info.high > coefficient_max || info.low < -coefficient_max - 1)
        throw Error("library: coefficient " + std::to_string(info.high > coefficient_max ? info.high : info.low) +
                    " does not fit 18-bit signed");
    // a coefficient this close to a rounding boundary could depend on the arithmetic
    if (info.margin < 1e-6) throw Error("library: a coefficient lies within 1e-6 of a rounding boundary");
    write_slot(options.text("--out"), slot, peaking, offset);
    std::printf("library: peaking %g offset %d, 64 phases x 16 coefficients, range %d to %d, rounding margin %.3g\n",
                peaking, offset, info.low, info.high, info.margin);
    return 0;
}

int run_stimulus(const Options& options) {
    StimulusOptions settings;
    settings.seed = options.number("--seed", 1);
    settings.start = options.number("--start", 0);
    settings.count = options.number("--count", 0);
    settings.baseline = options.real("--baseline", settings.baseline);
    settings.noise = options.real("--noise", settings.noise);
    settings.rate = options.real("--rate", settings.rate);
    settings.amplitude_min = options.real("--amp-min", settings.amplitude_min);
    settings.amplitude_max = options.real("--amp-max", settings.amplitude_max);
    settings.coincident = static_cast<int>(options.number("--coincident", 0));
    settings.edge_seglen = static_cast<int>(options.number("--edge-pulses", 0));
    settings.pileup = static_cast<int>(options.number("--pileup", 0));
    settings.burst = options.has("--burst");
    if (options.has("--peaking-a") || options.has("--peaking-b") || options.has("--layer-b")) {
        settings.two_shapes = true;
        settings.peaking_a = peaking_option(options, "--peaking-a", "stimulus");
        settings.peaking_b = peaking_option(options, "--peaking-b", "stimulus");
        uint64_t mask = 0;
        if (options.has("--layer-b")) {
            const std::string text = options.text("--layer-b");
            if (text.empty() || text.size() > 4 || text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
                throw Error("stimulus: --layer-b needs 1 to 4 hex digits, got '" + text + "'");
            mask = std::stoul(text, nullptr, 16);
        }
        settings.layer_b = static_cast<uint16_t>(mask);
    }
    if (options.has("--flags")) {
        const std::string text = options.text("--flags");
        if (text.empty() || text.size() > 2 || text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            throw Error("stimulus: --flags needs 1 or 2 hex digits, got '" + text + "'");
        settings.segment_flags = static_cast<int>(std::stoul(text, nullptr, 16));
    }
    if (settings.start + settings.count - 1 > time_mask || settings.count > (1u << 26))
        throw Error("stimulus: start and count must keep sample times inside 48 bits and count below 2^26");
    if (settings.noise < 0 || settings.rate < 0) throw Error("stimulus: negative noise or rate");

    std::vector<Pulse> pulses = write_stimulus(options.text("--out"), settings);
    if (options.has("--truth")) write_truth(options.text("--truth"), settings, pulses);
    std::printf("stimulus: %llu samples from %llu, %zu pulses\n", static_cast<unsigned long long>(settings.count),
                static_cast<unsigned long long>(settings.start), pulses.size());
    return 0;
}

void write_counters(const std::string& path, const Core& core) {
    std::FILE* out = std::fopen(path.c_str(), "w");
    if (!out) throw Error("cannot write " + path);
    const Counters& counters = core.counters();
    std::fprintf(out, "# channel edge pileup busy request\n");
    for (int c = 0; c < channels; ++c)
        std::fprintf(out, "%d %llu %llu %llu %llu\n", c, static_cast<unsigned long long>(counters.edge[c]),
                     static_cast<unsigned long long>(counters.pileup[c]),
                     static_cast<unsigned long long>(counters.busy[c]),
                     static_cast<unsigned long long>(counters.request[c]));
    std::fprintf(out, "backlog_high_water %d\n", counters.backlog_high_water);
    if (std::fclose(out) != 0) throw Error("write failed on " + path);
}

void write_trigger_span(std::ofstream& out, uint64_t marker, const std::vector<TriggerSample>& samples) {
    char line[80];
    std::snprintf(line, sizeof line, "S %016llx\n", static_cast<unsigned long long>(marker));
    out << line;
    for (const auto& sample : samples) {
        std::snprintf(line, sizeof line, "T %012llx %04x %04x %d %llu\n",
                      static_cast<unsigned long long>(sample.time), sample.request, sample.reject, sample.backlog,
                      static_cast<unsigned long long>(sample.count));
        out << line;
    }
}

int run_process(const Options& options) {
    Stimulus stimulus = read_stimulus(options.text("--stim"));
    ConfigFile config = read_config(options.text("--config"));
    std::vector<Load> loads;
    if (options.has("--loads")) loads = read_loads(options.text("--loads"));

    // one segment of a segment file, with the configuration given
    if (options.has("--segment")) {
        if (stimulus.flags < 0)
            throw Error("process: --segment needs a segment file, and " + options.text("--stim") +
                        " has no '// flags HH' line");
        const uint64_t id = options.number("--segment", 0);
        if (id > 255 || !config.configs.count(static_cast<int>(id)))
            throw Error("process: configuration " + std::to_string(id) + " is not defined in " +
                        options.text("--config"));
        if (!config.segments.empty())
            std::printf("process: %zu segment and stream directives of the configuration file not used\n",
                        config.segments.size());
        SegmentSpec segment;
        segment.time = stimulus.start;
        segment.length = static_cast<int>(stimulus.samples.size());
        segment.config_id = static_cast<int>(id);
        segment.flags = static_cast<uint8_t>(stimulus.flags);
        config.segments = {segment};
    }

    std::map<uint64_t, uint16_t> rejects;
    if (options.has("--rejects")) rejects = read_rejects(options.text("--rejects"));
    Core core(config.library, loads);
    if (options.has("--rejects")) core.set_rejects(&rejects);
    std::vector<TriggerSample> triggers;
    std::ofstream trigger_out;
    if (options.has("--triggers")) {
        trigger_out.open(options.text("--triggers"));
        if (!trigger_out) throw Error("cannot write " + options.text("--triggers"));
        core.record_triggers(&triggers);
    }
    std::vector<Item> items;
    for (const auto& segment : config.segments) {
        const size_t first = items.size();
        triggers.clear();
        core.run_span(stimulus, segment, config.configs, items);
        if (trigger_out.is_open()) write_trigger_span(trigger_out, items[first].payload, triggers);
    }
    if (trigger_out.is_open()) {
        trigger_out.close();
        if (!trigger_out) throw Error("write failed on " + options.text("--triggers"));
    }

    // a listed reject that meets no request is a wrong list, not a reject
    for (const auto& [time, mask] : rejects) {
        auto applied = core.rejects_applied().find(time);
        const uint16_t met = applied == core.rejects_applied().end() ? 0 : applied->second;
        if (met != mask) {
            char text[120];
            std::snprintf(text, sizeof text, "process: reject mask %04x at time %llu meets no request on channels %04x",
                          mask, static_cast<unsigned long long>(time), static_cast<unsigned>(mask & ~met));
            throw Error(text);
        }
    }

    write_expected(options.text("--out"), items);
    if (options.has("--counters")) write_counters(options.text("--counters"), core);
    size_t records = 0, streams = 0;
    for (const auto& item : items) records += item.kind == Kind::record;
    for (const auto& segment : config.segments) streams += segment.stream;
    if (streams == 0)
        std::printf("process: %zu segments, %zu records\n", config.segments.size(), records);
    else
        std::printf("process: %zu segments, %zu streams, %zu markers, %zu records\n", config.segments.size() - streams,
                    streams, items.size() - records, records);
    if (options.has("--rejects"))
        std::printf("process: %zu samples with listed rejects, backlog rule not applied\n", rejects.size());
    return 0;
}

int run_encode(const Options& options) {
    std::vector<Item> items = read_expected(options.text("--expected"));
    int idle = static_cast<int>(options.number("--idle", 5));
    std::string bits = serialize(frame_items(items, idle));
    std::ofstream out(options.text("--out"));
    if (!out) throw Error("cannot write " + options.text("--out"));
    for (size_t i = 0; i < bits.size(); i += 64) out << bits.substr(i, 64) << '\n';
    if (!out) throw Error("write failed on " + options.text("--out"));
    std::printf("encode: %zu items, %zu bits\n", items.size(), bits.size());
    return 0;
}

// ----------------------------------------------------------------------------
// Checker
// ----------------------------------------------------------------------------
std::string hex64(uint64_t value) {
    char text[20];
    std::snprintf(text, sizeof text, "%016llx", static_cast<unsigned long long>(value));
    return text;
}

// One item received after a marker: a record of a good frame, the whole
// records of a frame cut short, which stand for up to eight model records,
// or a link break, which stands for up to limit records aborted off the wire.
struct Received {
    bool cut = false;
    bool gap = false;
    size_t limit = 0;
    uint64_t record = 0;
    std::vector<uint64_t> aborted;
    uint64_t bit_offset = 0;
};

struct Group {
    uint64_t marker = 0;
    std::vector<Received> items;
    std::vector<std::string> notes;
};

struct Tally {
    uint64_t mismatches = 0;
    uint64_t cut = 0;
    uint64_t skipped = 0;
    uint64_t skipped_at_breaks = 0;
    int reported = 0;
    bool quiet = false;
    void report(const std::string& text) {
        if (reported++ < 20 && !quiet) std::printf("check: %s\n", text.c_str());
    }
};

// Counters read by the host at the end of a capture, one NAME VALUE line
// each.  SEGMENTS_PLAYED may be left out by a design without the sample
// window, and the marker identity then has no played term.
const std::vector<std::string> count_names = {
    "MARKERS_SENT", "MARKERS_LOST", "SEGMENTS_REPLAYED", "UPDATE_IGNORED_COUNT", "RECORDS_SENT",
    "RECORDS_ABORTED", "OVERRUN_COUNT", "REQUEST_COUNT", "BUSY_COUNT", "SEGMENTS_PLAYED"};
const std::string optional_count = "SEGMENTS_PLAYED";

std::map<std::string, uint64_t> read_counts(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("check: cannot open counts file " + path);
    std::map<std::string, uint64_t> counts;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        const std::string where = path + ":" + std::to_string(number);
        std::istringstream words(line.substr(0, line.find('#')));
        std::string name, value, rest;
        if (!(words >> name)) continue;
        if (!(words >> value) || (words >> rest) || value.find_first_not_of("0123456789") != std::string::npos ||
            value.size() > 19)
            throw Error("check: " + where + ": expected NAME and a decimal value");
        if (std::find(count_names.begin(), count_names.end(), name) == count_names.end())
            throw Error("check: " + where + ": unknown counter " + name);
        if (!counts.emplace(name, std::stoull(value)).second)
            throw Error("check: " + where + ": counter " + name + " given twice");
    }
    for (const auto& name : count_names)
        if (!counts.count(name) && name != optional_count)
            throw Error("check: counts file " + path + " has no " + name);
    return counts;
}

// Received items of one marker as an ordered subset of every record the model
// makes with all requests admitted.  Returns the model records not received.
uint64_t compare_subset(const std::string& name, const Group& group, const std::vector<uint64_t>& candidates,
                        Tally& tally) {
    size_t position = 0;
    uint64_t matched = 0;
    auto take = [&](uint64_t record, const std::string& what) {
        size_t found = position;
        while (found < candidates.size() && candidates[found] != record) ++found;
        if (found == candidates.size()) {
            tally.report(name + " " + what + " " + hex64(record) + " is no record of the model");
            ++tally.mismatches;
            return;
        }
        position = found + 1;
        ++matched;
    };
    for (const auto& item : group.items) {
        if (item.gap) continue;
        if (!item.cut) {
            take(item.record, "record");
        } else {
            for (uint64_t record : item.aborted) take(record, "aborted record");
        }
    }
    return candidates.size() - matched;
}

// Align the received items of one marker with the model's records.  Every
// record received must equal the model record at its position.  A cut frame
// passes over k model records, its aborted records first, with k at most 8.
// A link break passes over up to its limit.  With a core reset next, the
// model's records may end early (cut).
void compare_group(const std::string& name, const Group& group, const std::vector<uint64_t>& model, bool reset_next,
                   Tally& tally) {
    using Skips = std::pair<uint64_t, uint64_t>;  // records skipped, of them at link breaks
    const size_t size = model.size();
    std::map<size_t, Skips> reachable{{0, {0, 0}}};  // model position -> skips on the way
    size_t extras = 0;

    for (const auto& item : group.items) {
        std::map<size_t, Skips> next;
        auto reach = [&](size_t position, Skips skipped) {
            auto entry = next.emplace(position, skipped);
            if (!entry.second) entry.first->second = std::min(entry.first->second, skipped);
        };
        const size_t p = reachable.begin()->first;
        const Skips skipped = reachable.begin()->second;

        if (item.gap) {
            for (const auto& [position, count] : reachable)
                for (size_t k = 0; k <= item.limit && position + k <= size; ++k)
                    reach(position + k, {count.first + k, count.second + k});
        } else if (!item.cut) {
            for (const auto& [position, count] : reachable)
                if (position < size && model[position] == item.record) reach(position + 1, count);
            if (next.empty()) {
                if (p >= size) {
                    tally.report(name + " record " + std::to_string(size + extras++) + ": extra " + hex64(item.record));
                    reach(p, skipped);
                } else {
                    tally.report(name + " record " + std::to_string(p) + ": link " + hex64(item.record) + ", model " +
                                 hex64(model[p]));
                    reach(p + 1, skipped);
                }
                ++tally.mismatches;
            }
        } else {
            const size_t seen = item.aborted.size();
            for (const auto& [position, count] : reachable) {
                if (position + seen > size ||
                    !std::equal(item.aborted.begin(), item.aborted.end(), model.begin() + position))
                    continue;
                for (size_t k = seen; k <= 8 && position + k <= size; ++k)
                    reach(position + k, {count.first + k, count.second});
            }
            if (next.empty()) {
                for (size_t i = 0; i < seen; ++i) {
                    std::string model_text = p + i < size ? "model " + hex64(model[p + i]) : "model has no record";
                    tally.report(name + " cut frame at bit " + std::to_string(item.bit_offset) + ", aborted record " +
                                 std::to_string(p + i) + ": link " + hex64(item.aborted[i]) + ", " + model_text);
                    ++tally.mismatches;
                }
                size_t to = std::min(p + seen, size);
                reach(to, {skipped.first + (to - p), skipped.second});
            }
        }
        reachable = std::move(next);
    }

    // a core reset may cut the model's records short, nothing else may
    auto end = reachable.begin();
    if (reset_next) {
        tally.cut += size - end->first;
    } else {
        end = std::prev(reachable.end());
        for (size_t i = end->first; i < size; ++i) {
            tally.report(name + " record " + std::to_string(i) + ": missing, model " + hex64(model[i]));
            ++tally.mismatches;
        }
    }
    tally.skipped += end->second.first;
    tally.skipped_at_breaks += end->second.second;
}

int run_check(const Options& options) {
    Stimulus stimulus = read_stimulus(options.text("--stim"));
    ConfigFile config = read_config(options.text("--config"));
    const bool cut_frames_anywhere = options.has("--cut-frames");
    const bool accounting = options.has("--counts");
    const bool gaps_allowed = options.has("--aborted");
    if (gaps_allowed && (!cut_frames_anywhere || accounting))
        throw Error("check: --aborted needs --cut-frames and excludes --counts");
    const uint64_t aborted_count = options.number("--aborted", 0);
    std::map<std::string, uint64_t> counts;
    if (accounting) counts = read_counts(options.text("--counts"));
    std::map<uint64_t, Stimulus> played;
    if (options.has("--played")) played = read_played(options.text("--played"));
    if (accounting && options.has("--played") && !counts.count(optional_count))
        throw Error("check: --played needs SEGMENTS_PLAYED in the counts file " + options.text("--counts"));
    std::string bits = read_bits(options.text("--link"));
    if (bits.empty()) throw Error("check: empty link stream");

    // a link reset moves the symbol grid, so --cut-frames also allows realignment
    LinkDecode link = decode_link(bits, cut_frames_anywhere);
    if (link.realignments > 0)
        std::fprintf(stderr, "check: symbol alignment moved %llu times\n",
                     static_cast<unsigned long long>(link.realignments));
    if (link.outage_symbols > 0)
        std::fprintf(stderr, "check: %llu symbols outside frames taken as link outage\n",
                     static_cast<unsigned long long>(link.outage_symbols));
    if (link.symbols == 0) throw Error("check: no K28.5 comma in " + std::to_string(bits.size()) + " link bits");
    if (link.skipped_bits > 0)
        std::fprintf(stderr, "check: %llu bits before the first comma skipped\n",
                     static_cast<unsigned long long>(link.skipped_bits));
    if (link.frames.empty()) throw Error("check: empty link stream, no frame in " + std::to_string(link.symbols) + " symbols");

    int failures = 0;
    for (const auto& error : link.errors) {
        std::printf("check: link %s\n", error.c_str());
        ++failures;
    }

    Tally tally;
    std::vector<Group> groups;
    uint64_t records_received = 0, records_aborted = 0, records_since_reset = 0;

    // items in link order for --received: M marker, R record, A aborted record
    std::vector<std::pair<char, uint64_t>> received;

    // A link reset between two frames may abort frames that never reached the
    // wire.  With --aborted, each such break may pass over model records at
    // the end of the group before it and, when a marker follows, at the start
    // of that marker's group: up to two frames, or one after a cut frame.
    size_t next_break = 0;
    auto take_break = [&](uint64_t before, size_t f) -> size_t {
        bool broke = false;
        uint64_t at = 0;
        for (; next_break < link.breaks.size() && link.breaks[next_break] < before; ++next_break) {
            if (!broke) at = link.breaks[next_break];
            broke = true;
        }
        const bool after_cut = f > 0 && link.frames[f - 1].cut;
        if (after_cut && !broke) at = link.frames[f - 1].bit_offset;
        if (!(broke || after_cut) || !gaps_allowed) return 0;
        const size_t limit = after_cut ? 8 : 16;
        std::printf("check: link break at bit %llu, up to %zu records may be missing\n",
                    static_cast<unsigned long long>(at), limit);
        if (!groups.empty()) {
            Received item;
            item.gap = true;
            item.limit = limit;
            item.bit_offset = at;
            groups.back().items.push_back(item);
        }
        return limit;
    };

    // group the frames by marker
    for (size_t f = 0; f < link.frames.size(); ++f) {
        const Frame& frame = link.frames[f];
        const size_t lead_limit = take_break(frame.bit_offset, f);
        if (!frame.good) {
            // A frame cut short is a reset's doing when a marker of a core reset
            // follows; elsewhere it is taken as one only with --cut-frames.
            const Frame* following = nullptr;
            for (size_t g = f + 1; g < link.frames.size() && !following; ++g)
                if (link.frames[g].good) following = &link.frames[g];
            const bool reset_next = following && following->type == frame_type_marker &&
                                    (following->payloads[0] & 0x40) != 0;
            const bool record_frame = !frame.has_type || frame.type == frame_type_record;
            const std::string at = "frame at bit " + std::to_string(frame.bit_offset);
            if (frame.cut && record_frame && (reset_next || cut_frames_anywhere)) {
                std::printf("check: %s cut short, %zu records aborted\n", at.c_str(), frame.payloads.size());
                records_aborted += frame.payloads.size();
                for (uint64_t payload : frame.payloads) received.push_back({'A', payload});
                if (groups.empty()) {
                    for (uint64_t payload : frame.payloads) {
                        tally.report("aborted record " + hex64(payload) + " before the first marker");
                        ++tally.mismatches;
                    }
                    continue;
                }
                Received item;
                item.cut = true;
                item.aborted = frame.payloads;
                item.bit_offset = frame.bit_offset;
                groups.back().items.push_back(item);
                continue;
            }
            if (frame.cut && frame.type == frame_type_marker && frame.has_type && (reset_next || !following)) {
                std::printf("check: %s cut short, marker lost\n", at.c_str());
                continue;
            }
            // A link reset cuts a marker frame on the wire, and the link sends
            // the same marker again as its next frame.
            const bool marker_again = following && following->type == frame_type_marker &&
                                      (frame.payloads.empty() || frame.payloads[0] == following->payloads[0]);
            if (frame.cut && frame.type == frame_type_marker && frame.has_type && cut_frames_anywhere &&
                marker_again) {
                std::printf("check: %s cut short, marker sent again\n", at.c_str());
                continue;
            }
            std::printf("check: %s discarded: %s\n", at.c_str(), frame.problem.c_str());
            ++failures;
            continue;
        }
        if (frame.type == frame_type_marker) {
            groups.push_back({frame.payloads[0], {}, {}});
            if (lead_limit > 0) {
                Received item;
                item.gap = true;
                item.limit = lead_limit;
                item.bit_offset = frame.bit_offset;
                groups.back().items.push_back(item);
            }
            received.push_back({'M', frame.payloads[0]});
            if ((frame.payloads[0] & 0x40) != 0) records_since_reset = 0;
            continue;
        }
        records_received += frame.payloads.size();
        records_since_reset += frame.payloads.size();
        for (uint64_t payload : frame.payloads) received.push_back({'R', payload});
        if (groups.empty()) {
            for (uint64_t payload : frame.payloads) {
                tally.report("extra record " + hex64(payload) + " before the first marker");
                ++tally.mismatches;
            }
            continue;
        }
        for (uint64_t payload : frame.payloads) {
            Received item;
            item.record = payload;
            groups.back().items.push_back(item);
        }
    }
    take_break(link.bits, link.frames.size());

    // lengths of the segments and streams in the configuration file
    std::map<uint64_t, int> logged_length;
    std::map<uint64_t, int> stream_length;
    for (const auto& logged : config.segments) {
        auto& lengths = logged.stream ? stream_length : logged_length;
        auto entry = lengths.emplace(logged.time, logged.length);
        if (!entry.second && entry.first->second != logged.length)
            throw Error("check: two " + std::string(logged.stream ? "stream" : "segment") +
                        " directives at time " + std::to_string(logged.time) + " give different lengths");
    }
    for (const auto& entry : stream_length)
        if (logged_length.count(entry.first))
            throw Error("check: a segment and a stream directive at time " + std::to_string(entry.first));

    // With --lengths every segment takes its length from that file, and a
    // segment missing there is a mismatch, never a seglen segment.
    const bool length_log = options.has("--lengths");
    std::map<uint64_t, int> replayed_length;
    if (length_log) replayed_length = read_lengths(options.text("--lengths"));
    for (const auto& [time, length] : replayed_length) {
        auto logged = logged_length.find(time);
        if (logged != logged_length.end() && logged->second != length)
            throw Error("check: segment at time " + std::to_string(time) + " has " + std::to_string(length) +
                        " samples in " + options.text("--lengths") + " and " + std::to_string(logged->second) +
                        " in the configuration file");
    }
    std::set<uint64_t> replayed_used;
    std::map<int, uint64_t> replayed_by_length;

    // spans: a marker with bit 7 or 6 opens one, a marker without both
    // continues a stream
    struct Span {
        SegmentSpec spec;
        size_t first = 0;
        size_t count = 0;
        const Stimulus* source = nullptr;
    };
    std::set<uint64_t> played_used;
    std::vector<Span> spans;
    bool have_previous = false;
    uint64_t previous_end = 0, previous_marker = 0;
    for (size_t s = 0; s < groups.size(); ++s) {
        Group& group = groups[s];
        const uint64_t marker = group.marker;
        const uint64_t time = marker >> 16;
        const int config_id = static_cast<int>((marker >> 8) & 0xFF);
        const uint8_t flags = static_cast<uint8_t>(marker & 0xFF);
        const std::string name = "segment " + std::to_string(s) + " (time " + std::to_string(time) + ")";
        if (!config.configs.count(config_id))
            throw Error("check: marker " + hex64(marker) + " names unknown configuration " + std::to_string(config_id));

        Span* open = spans.empty() ? nullptr : &spans.back();
        if ((flags & 0xC0) == 0 && open && open->spec.stream) {
            const SegmentSpec& stream = open->spec;
            if (time > previous_marker && time < stream.time + static_cast<uint64_t>(stream.length)) {
                if (time < previous_marker + 64) {
                    group.notes.push_back(name + ": marker less than 64 samples after the previous one");
                }
                open->spec.updates.push_back({static_cast<int>(time - stream.time), config_id, flags});
                ++open->count;
                previous_marker = time;
                continue;
            }
            group.notes.push_back(name + ": marker without restart outside the stream at time " +
                                  std::to_string(stream.time) + " of " + std::to_string(stream.length) + " samples");
        }

        Span span;
        span.first = s;
        span.count = 1;
        span.source = &stimulus;
        span.spec.time = time;
        span.spec.config_id = config_id;
        span.spec.flags = flags;
        span.spec.core_reset_before = (flags & 0x40) != 0;

        // A played segment takes its samples from its segment file and lies
        // outside the time order of the recorded spans.
        auto play = played.find(time);
        if ((flags & 0x20) != 0 && play != played.end()) {
            span.source = &play->second;
            span.spec.length = static_cast<int>(play->second.samples.size());
            if (!played_used.insert(time).second)
                group.notes.push_back(name + ": second marker of the played segment at time " + std::to_string(time));
            spans.push_back(span);
            continue;
        }

        auto streamed = stream_length.find(time);
        auto logged = logged_length.find(time);
        if (streamed != stream_length.end()) {
            span.spec.stream = true;
            span.spec.length = streamed->second;
            span.spec.updates.push_back({0, config_id, flags});
        } else if (length_log) {
            auto replayed = replayed_length.find(time);
            if (replayed != replayed_length.end()) {
                span.spec.length = replayed->second;
                replayed_used.insert(time);
                ++replayed_by_length[replayed->second];
            } else {
                span.spec.length = logged != logged_length.end() ? logged->second : config.seglen;
                group.notes.push_back(name + ": no length in " + options.text("--lengths"));
            }
        } else {
            span.spec.length = logged != logged_length.end() ? logged->second : config.seglen;
        }
        if (!stimulus.contains(time, span.spec.length))
            throw Error("check: marker " + hex64(marker) + " names " + name + " of " +
                        std::to_string(span.spec.length) + " samples, outside the stimulus");

        // after a core reset the previous span may have been cut anywhere past its marker
        const uint64_t bound = (flags & 0x40) != 0 ? previous_marker + 1 : previous_end;
        if (have_previous && time < bound)
            group.notes.push_back(name + ": marker out of order, previous segment ran to " + std::to_string(previous_end));
        have_previous = true;
        previous_end = time + static_cast<uint64_t>(span.spec.length);
        previous_marker = time;
        spans.push_back(span);
    }

    // every segment of the length file was replayed, so its marker must have come
    for (const auto& [time, length] : replayed_length)
        if (!replayed_used.count(time)) {
            tally.report("segment at time " + std::to_string(time) + " of " + std::to_string(length) + " samples in " +
                         options.text("--lengths") + " has no marker");
            ++tally.mismatches;
        }

    // every listed played segment was sent, so its marker must have come
    for (const auto& [time, segment] : played)
        if (!played_used.count(time)) {
            tally.report("played segment at time " + std::to_string(time) + " of " +
                         std::to_string(segment.samples.size()) + " samples has no marker");
            ++tally.mismatches;
        }

    if (options.has("--received")) {
        std::ofstream out(options.text("--received"));
        if (!out) throw Error("cannot write " + options.text("--received"));
        for (const auto& [kind, payload] : received) out << kind << ' ' << hex64(payload) << '\n';
        if (!out) throw Error("write failed on " + options.text("--received"));
    }

    // model run and comparison, span by span
    using ModelGroups = std::vector<std::pair<uint64_t, std::vector<uint64_t>>>;
    auto run_model = [&](Core& model_core, const Span& span) {
        std::vector<Item> expected;
        model_core.run_span(*span.source, span.spec, config.configs, expected);
        ModelGroups model;
        for (const auto& item : expected) {
            if (item.kind == Kind::marker)
                model.push_back({item.payload, {}});
            else
                model.back().second.push_back(item.payload);
        }
        if (model.size() != span.count) throw Error("check: model gave " + std::to_string(model.size()) +
                                                    " markers for a span of " + std::to_string(span.count));
        return model;
    };
    auto compare_span = [&](const Span& span, const ModelGroups& model, Tally& into) {
        for (size_t j = 0; j < span.count; ++j) {
            const size_t s = span.first + j;
            const Group& group = groups[s];
            const std::string name = "segment " + std::to_string(s) + " (time " + std::to_string(group.marker >> 16) + ")";
            for (const auto& note : group.notes) {
                into.report(note);
                ++into.mismatches;
            }
            if (model[j].first != group.marker) {
                into.report(name + ": marker " + hex64(group.marker) + ", model " + hex64(model[j].first));
                ++into.mismatches;
            }
            const bool reset_next = s + 1 < groups.size() && (groups[s + 1].marker & 0x40) != 0;
            compare_group(name, group, model[j].second, reset_next, into);
        }
    };

    // With counts, a span that differs from the model is compared again as an
    // ordered subset of every record the model makes with all requests
    // admitted, and the records it lacks are charged to the counters.
    std::vector<Load> loads;
    if (options.has("--loads")) loads = read_loads(options.text("--loads"));
    Core core(config.library, loads);
    std::vector<TriggerSample> triggers;
    std::ofstream trigger_out;
    if (options.has("--triggers")) {
        trigger_out.open(options.text("--triggers"));
        if (!trigger_out) throw Error("cannot write " + options.text("--triggers"));
        core.record_triggers(&triggers);
    }
    uint64_t subset_spans = 0, not_received = 0;
    for (const auto& span : spans) {
        const Core before = core;
        triggers.clear();
        const ModelGroups model = run_model(core, span);
        if (trigger_out.is_open()) write_trigger_span(trigger_out, groups[span.first].marker, triggers);
        if (!accounting) {
            compare_span(span, model, tally);
            continue;
        }
        Tally trial;
        trial.quiet = true;
        compare_span(span, model, trial);
        if (trial.mismatches == 0) {
            tally.cut += trial.cut;
            tally.skipped += trial.skipped;
            continue;
        }
        ++subset_spans;
        Core wide = before;
        wide.set_admit_all(true);
        wide.record_triggers(nullptr);
        const ModelGroups candidates = run_model(wide, span);
        for (size_t j = 0; j < span.count; ++j) {
            const size_t s = span.first + j;
            const Group& group = groups[s];
            const std::string name = "segment " + std::to_string(s) + " (time " + std::to_string(group.marker >> 16) + ")";
            for (const auto& note : group.notes) {
                tally.report(note);
                ++tally.mismatches;
            }
            if (candidates[j].first != group.marker) {
                tally.report(name + ": marker " + hex64(group.marker) + ", model " + hex64(candidates[j].first));
                ++tally.mismatches;
            }
            not_received += compare_subset(name, group, candidates[j].second, tally);
        }
    }
    if (trigger_out.is_open()) {
        trigger_out.close();
        if (!trigger_out) throw Error("write failed on " + options.text("--triggers"));
    }
    if (tally.reported > 20) std::printf("check: %d further mismatches not listed\n", tally.reported - 20);
    if (options.has("--loads"))
        std::printf("check: %zu of %zu library loads applied\n", core.loads_applied(), loads.size());

    // Every segment is received or counted as lost, and every admitted
    // record is received, aborted or dropped at expiry, all since the last
    // core reset.
    int accounting_errors = 0;
    if (accounting) {
        size_t first = 0;
        for (size_t s = 0; s < groups.size(); ++s)
            if ((groups[s].marker & 0x40) != 0) first = s;
        const uint64_t markers = groups.size() - first;
        auto count = [&](const char* name) { return counts.at(name); };
        auto expect = [&](bool held, const std::string& text) {
            std::printf("check: accounting %s: %s\n", held ? "holds" : "FAILS", text.c_str());
            if (!held) ++accounting_errors;
        };
        const bool with_played = counts.count(optional_count) != 0;
        const uint64_t sent = count("SEGMENTS_REPLAYED") + (with_played ? count("SEGMENTS_PLAYED") : 0);
        const uint64_t generated = sent - std::min(sent, count("UPDATE_IGNORED_COUNT"));
        expect(markers == count("MARKERS_SENT"),
               std::to_string(markers) + " markers received, MARKERS_SENT " + std::to_string(count("MARKERS_SENT")));
        expect(markers + count("MARKERS_LOST") == generated,
               std::to_string(markers) + " markers received + MARKERS_LOST " + std::to_string(count("MARKERS_LOST")) +
                   " = " + std::to_string(markers + count("MARKERS_LOST")) + ", segments replayed " +
                   std::to_string(count("SEGMENTS_REPLAYED")) +
                   (with_played ? " + segments played " + std::to_string(count("SEGMENTS_PLAYED")) : "") +
                   " - updates ignored " + std::to_string(count("UPDATE_IGNORED_COUNT")) + " = " +
                   std::to_string(generated));
        expect(records_since_reset == count("RECORDS_SENT"),
               std::to_string(records_since_reset) + " records received, RECORDS_SENT " +
                   std::to_string(count("RECORDS_SENT")));
        const uint64_t ended = records_since_reset + count("RECORDS_ABORTED") + count("OVERRUN_COUNT");
        expect(ended == count("REQUEST_COUNT"),
               std::to_string(records_since_reset) + " received + RECORDS_ABORTED " +
                   std::to_string(count("RECORDS_ABORTED")) + " + OVERRUN_COUNT " +
                   std::to_string(count("OVERRUN_COUNT")) + " = " + std::to_string(ended) + ", REQUEST_COUNT " +
                   std::to_string(count("REQUEST_COUNT")));
        const uint64_t charged = count("BUSY_COUNT") + count("OVERRUN_COUNT") + count("RECORDS_ABORTED");
        expect(not_received <= charged,
               std::to_string(subset_spans) + " spans compared as subsets, " + std::to_string(not_received) +
                   " model records not received <= BUSY_COUNT + OVERRUN_COUNT + RECORDS_ABORTED = " +
                   std::to_string(charged));
    }

    // Every record passed over at a cut frame or a link break must have been
    // counted as aborted.
    int break_errors = 0;
    if (gaps_allowed) {
        const bool held = tally.skipped <= aborted_count;
        std::printf("check: %s: %llu records passed over, %llu of them at link breaks, RECORDS_ABORTED %llu\n",
                    held ? "aborted records within RECORDS_ABORTED" : "aborted records exceed RECORDS_ABORTED",
                    static_cast<unsigned long long>(tally.skipped),
                    static_cast<unsigned long long>(tally.skipped_at_breaks),
                    static_cast<unsigned long long>(aborted_count));
        if (!held) ++break_errors;
    }

    for (const auto& [length, count] : replayed_by_length)
        std::printf("check: %llu segments of %d samples from the length file\n",
                    static_cast<unsigned long long>(count), length);
    std::printf("check: %zu segments, %llu records, %llu mismatches", groups.size(),
                static_cast<unsigned long long>(records_received), static_cast<unsigned long long>(tally.mismatches));
    if (tally.cut > 0 || records_aborted > 0 || tally.skipped > 0)
        std::printf(", %llu cut, %llu aborted, %llu skipped", static_cast<unsigned long long>(tally.cut),
                    static_cast<unsigned long long>(records_aborted), static_cast<unsigned long long>(tally.skipped));
    std::printf("\n");
    if (failures > 0) std::printf("check: %d link or frame errors\n", failures);
    return tally.mismatches == 0 && failures == 0 && accounting_errors == 0 && break_errors == 0 ? 0 : 1;
}

// ----------------------------------------------------------------------------
// Time resolution
// ----------------------------------------------------------------------------
int run_resolution(const Options& options) {
    const double noise = options.real("--noise", 3.0);
    const double amplitude = options.real("--amplitude", 1000.0);
    const int trials = static_cast<int>(options.number("--trials", 16));
    const uint64_t seed = options.number("--seed", 1);
    const int subphases = 1024;
    const int length = 256;
    const double pulse_start = 200.0;
    if (trials < 1) throw Error("resolution: --trials must be at least 1");

    const double peaking = options.real("--peaking", reference_peaking);
    if (peaking < 1.0 || peaking > 16.0) throw Error("resolution: --peaking must be 1 to 16 samples");
    Library library;
    library.slot[0] = options.has("--library") ? read_slot(options.text("--library")) : reference_slot();
    Config config;
    config.offset_a = offset_option(options, "--offset", 0);
    const uint64_t threshold = options.number("--threshold", 100);
    if (threshold < 1 || threshold > 4095) throw Error("resolution: --threshold must be 1 to 4095");
    config.threshold.fill(static_cast<int>(threshold));
    config.rearm.fill(static_cast<int>(threshold / 2));
    Random random(seed);

    std::vector<double> bin_sum(phases, 0.0);
    std::vector<int> bin_count(phases, 0);
    std::vector<long> best_phase(phases, 0);
    double sum = 0.0, sum_squares = 0.0, quality_sum = 0.0;
    long pulses = 0, found = 0, missed = 0, extra = 0, quality_high = 0;

    for (int j = 0; j < subphases; ++j) {
        const double fraction = j / static_cast<double>(subphases);
        for (int done = 0; done < trials; done += channels) {
            const int used = std::min(channels, trials - done);
            Stimulus stimulus;
            stimulus.samples.resize(length);
            for (int n = 0; n < length; ++n)
                for (int c = 0; c < channels; ++c) {
                    double value = 400.0 + noise * random.gaussian();
                    if (c < used) value += amplitude * pulse_shape(n - pulse_start - fraction, peaking);
                    stimulus.samples[n][c] = static_cast<uint16_t>(std::clamp<int64_t>(round_half_away(value), 0, 4095));
                }
            Core core(library);
            SegmentSpec segment;
            segment.length = length;
            std::vector<Item> items;
            core.run_segment(stimulus, segment, config, items);

            std::array<int, channels> seen{};
            for (const auto& item : items) {
                if (item.kind != Kind::record) continue;
                int c = static_cast<int>(item.payload >> 60);
                if (c >= used || seen[c]++) {
                    ++extra;
                    continue;
                }
                double coarse = static_cast<double>((item.payload >> 36) & 0xFFFFFF);
                int fine = static_cast<int>((item.payload >> 30) & 0x3F);
                int quality = static_cast<int>((item.payload >> 2) & 0xFFF);
                double error = coarse + fine / 64.0 - (pulse_start + fraction);
                sum += error;
                sum_squares += error * error;
                bin_sum[j * phases / subphases] += error;
                ++bin_count[j * phases / subphases];
                ++best_phase[(fine + config.offset_a) & 0x3F];
                quality_sum += quality;
                quality_high = std::max<long>(quality_high, quality);
                ++found;
            }
            for (int c = 0; c < used; ++c) missed += seen[c] == 0;
            pulses += used;
        }
    }

    constexpr double sample_ns = 12.5;
    const double mean = found ? sum / found : 0.0;
    const double rms = found ? std::sqrt(sum_squares / found) : 0.0;
    const double sigma = found ? std::sqrt(std::max(0.0, sum_squares / found - mean * mean)) : 0.0;
    double bias = 0.0;
    for (int b = 0; b < phases; ++b)
        if (bin_count[b]) bias = std::max(bias, std::fabs(bin_sum[b] / bin_count[b]));

    std::printf("resolution: noise %g counts, amplitude %g counts, threshold %llu, %d start phases x %d trials, "
                "seed %llu\n",
                noise, amplitude, static_cast<unsigned long long>(threshold), subphases, trials,
                static_cast<unsigned long long>(seed));
    if (options.has("--peaking") || options.has("--library") || options.has("--offset"))
        std::printf("resolution: peaking %g, library %s, offset %d\n", peaking,
                    options.has("--library") ? options.text("--library").c_str() : "reference", config.offset_a);
    std::printf("resolution: %ld pulses, %ld records, %ld missed, %ld extra\n", pulses, found, missed, extra);
    if (missed > 0 || extra > 0) {
        std::printf("resolution: FAIL, every pulse must give exactly one record; no figures\n");
        return 1;
    }
    if (options.has("--bins")) {
        std::FILE* out = std::fopen(options.text("--bins").c_str(), "w");
        if (!out) throw Error("cannot write " + options.text("--bins"));
        std::fprintf(out, "# bin pulses mean_error_ns\n");
        for (int b = 0; b < phases; ++b)
            std::fprintf(out, "%d %d %.4f\n", b, bin_count[b], bin_sum[b] / bin_count[b] * sample_ns);
        if (std::fclose(out) != 0) throw Error("write failed on " + options.text("--bins"));
    }
    std::printf("resolution: rms error %.4f ns, mean error %.4f ns, standard deviation %.4f ns\n", rms * sample_ns,
                mean * sample_ns, sigma * sample_ns);
    std::printf("resolution: bias max |mean| over 64 phase bins %.4f ns, fwhm-equivalent %.4f ns\n",
                bias * sample_ns, 2.3548 * rms * sample_ns);
    std::printf("resolution: best phase 0 on %ld records, phase 63 on %ld records\n", best_phase[0], best_phase[63]);
    std::printf("resolution: quality mean %.1f, largest %ld\n", quality_sum / found, quality_high);
    return 0;
}

void usage() {
    std::fprintf(stderr,
                 "usage: petmodel library --out FILE [--peaking TP --offset O]\n"
                 "       petmodel stimulus --count N --out FILE [--seed N --start T0 --baseline B --noise S --rate HZ\n"
                 "                         --amp-min A --amp-max A --coincident K --edge-pulses SEGLEN --pileup K\n"
                 "                         --burst --truth FILE --peaking-a TP --peaking-b TP --layer-b HEX16\n"
                 "                         --flags HH]\n"
                 "       petmodel process --stim FILE --config FILE --out FILE [--counters FILE --loads FILE]\n"
                 "                        [--segment ID] [--rejects FILE] [--triggers FILE]\n"
                 "       petmodel encode --expected FILE --out FILE [--idle N]\n"
                 "       petmodel check --stim FILE --config FILE --link FILE [--cut-frames [--aborted N]]\n"
                 "                      [--counts FILE] [--lengths FILE]\n"
                 "                      [--received FILE] [--triggers FILE] [--loads FILE] [--played FILE]\n"
                 "       petmodel resolution [--noise S --amplitude A --trials N --seed N --threshold T\n"
                 "                           --bins FILE --peaking TP --library FILE --offset O]\n");
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        usage();
        return 2;
    }
    const std::string command = argv[1];
    try {
        if (command == "library") return run_library(Options(argc, argv, {"--out", "--peaking", "--offset"}, {}));
        if (command == "stimulus")
            return run_stimulus(Options(argc, argv,
                                        {"--seed", "--start", "--count", "--out", "--baseline", "--noise", "--rate",
                                         "--amp-min", "--amp-max", "--coincident", "--edge-pulses", "--pileup",
                                         "--truth", "--peaking-a", "--peaking-b", "--layer-b", "--flags"},
                                        {"--burst"}));
        if (command == "process")
            return run_process(Options(argc, argv,
                                       {"--stim", "--config", "--out", "--counters", "--loads", "--segment", "--rejects",
                                        "--triggers"},
                                       {}));
        if (command == "encode") return run_encode(Options(argc, argv, {"--expected", "--out", "--idle"}, {}));
        if (command == "check")
            return run_check(Options(argc, argv,
                                     {"--stim", "--config", "--link", "--counts", "--aborted", "--lengths", "--received",
                                      "--triggers", "--loads", "--played"},
                                     {"--cut-frames"}));
        if (command == "resolution")
            return run_resolution(Options(argc, argv, {"--noise", "--amplitude", "--trials", "--seed", "--threshold", "--bins",
                                                             "--peaking", "--library", "--offset"},
                                                  {}));
        usage();
        return 2;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "petmodel %s: error: %s\n", command.c_str(), error.what());
        return 2;
    }
}
