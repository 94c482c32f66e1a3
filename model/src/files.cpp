// ============================================================================
// files.cpp : readers and writers of the model's text files
// ============================================================================
#include "model.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace pet {

namespace {

std::string where(const std::string& path, int line) { return path + ":" + std::to_string(line) + ": "; }

bool is_hex(const std::string& text) {
    return !text.empty() && text.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
}

uint64_t parse_number(const std::string& text, const std::string& context) {
    std::string digits = text;
    int base = 10;
    if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) {
        digits = digits.substr(2);
        base = 16;
    }
    bool ok = base == 16 ? is_hex(digits)
                         : (!digits.empty() && digits.find_first_not_of("0123456789") == std::string::npos);
    if (!ok || digits.size() > (base == 16 ? 16u : 19u)) throw Error(context + "bad number '" + text + "'");
    return std::stoull(digits, nullptr, base);
}

uint64_t parse_hex(const std::string& text, const std::string& context) {
    std::string digits = text;
    if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) digits = digits.substr(2);
    if (!is_hex(digits) || digits.size() > 16) throw Error(context + "bad hex value '" + text + "'");
    return std::stoull(digits, nullptr, 16);
}

std::string directory_of(const std::string& path) {
    auto slash = path.find_last_of('/');
    return slash == std::string::npos ? std::string(".") : path.substr(0, slash);
}

}  // namespace

Config::Config() {
    threshold.fill(100);
    rearm.fill(50);
}

bool Stimulus::contains(uint64_t time, int length) const {
    return length >= 0 && time >= start && time - start + static_cast<uint64_t>(length) <= samples.size();
}

// ----------------------------------------------------------------------------
// Configuration file
// ----------------------------------------------------------------------------
ConfigFile read_config(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read configuration file " + path);
    ConfigFile file;
    file.configs[0] = Config();
    bool reset_pending = false;
    std::string line;
    int number = 0;
    int stream_line = 0;

    // a stream takes the update lines that follow it
    auto close_stream = [&]() {
        if (stream_line == 0) return;
        const SegmentSpec& stream = file.segments.back();
        const std::string context = where(path, stream_line);
        if (stream.updates.empty() || stream.updates.front().offset != 0)
            throw Error(context + "a stream needs an update at offset 0");
        if (stream.length - stream.updates.back().offset < 16)
            throw Error(context + "the last update lies less than 16 samples before the end of the stream");
        stream_line = 0;
    };

    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;
        const std::string context = where(path, number);
        const std::string& directive = words[0];
        if (directive != "update") close_stream();

        if (directive == "library") {
            if (words.size() != 3) throw Error(context + "expected: library SLOT FILE");
            uint64_t slot = parse_number(words[1], context);
            if (slot >= slots) throw Error(context + "library slot must be 0 to 7");
            std::string file_path = words[2];
            if (file_path[0] != '/') file_path = directory_of(path) + "/" + file_path;
            file.library.slot[slot] = read_slot(file_path);
        } else if (directive == "config") {
            if (words.size() < 2) throw Error(context + "config needs an identifier");
            uint64_t id = parse_number(words[1], context);
            if (id > 255) throw Error(context + "configuration identifier must be 0 to 255");
            if (id == 0) throw Error(context + "configuration 0 is the reset configuration and cannot be redefined");
            if (file.configs.count(id)) throw Error(context + "configuration " + words[1] + " defined twice");
            Config config;
            config.id = static_cast<int>(id);
            size_t i = 2;
            auto take = [&](const char* name) {
                if (i >= words.size()) throw Error(context + "missing value after " + name);
                return words[i++];
            };
            while (i < words.size()) {
                std::string key = words[i++];
                if (key == "slot_a" || key == "slot_b") {
                    uint64_t value = parse_number(take(key.c_str()), context);
                    if (value >= slots) throw Error(context + key + " must be 0 to 7");
                    (key == "slot_a" ? config.slot_a : config.slot_b) = static_cast<int>(value);
                } else if (key == "offset_a" || key == "offset_b") {
                    const std::string text = take(key.c_str());
                    const bool negative = !text.empty() && text[0] == '-';
                    uint64_t magnitude = parse_number(negative ? text.substr(1) : text, context);
                    int64_t value = negative ? -static_cast<int64_t>(std::min<uint64_t>(magnitude, 1000))
                                             : static_cast<int64_t>(std::min<uint64_t>(magnitude, 1000));
                    if (value < offset_min || value > offset_max)
                        throw Error(context + key + " must be -128 to 127");
                    (key == "offset_a" ? config.offset_a : config.offset_b) = static_cast<int>(value);
                } else if (key == "layer") {
                    uint64_t value = parse_hex(take("layer"), context);
                    if (value > 0xFFFF) throw Error(context + "layer must fit 16 bits");
                    config.layer = static_cast<uint16_t>(value);
                } else if (key == "thr" || key == "rearm") {
                    auto& target = key == "thr" ? config.threshold : config.rearm;
                    for (int c = 0; c < channels; ++c) {
                        uint64_t value = parse_number(take(key.c_str()), context);
                        if (value > 8191) throw Error(context + key + " values must fit 13 bits");
                        target[c] = static_cast<int>(value);
                    }
                } else {
                    throw Error(context + "unknown config field '" + key + "'");
                }
            }
            file.configs[config.id] = config;
        } else if (directive == "segment") {
            if (words.size() != 5) throw Error(context + "expected: segment TIME LENGTH CONFIG_ID FLAGS_HEX");
            SegmentSpec segment;
            segment.time = parse_number(words[1], context);
            if (segment.time > time_mask) throw Error(context + "segment time above 48 bits");
            uint64_t length = parse_number(words[2], context);
            if (length < 1 || length > 1u << 20) throw Error(context + "segment length out of range");
            segment.length = static_cast<int>(length);
            uint64_t id = parse_number(words[3], context);
            if (id > 255) throw Error(context + "configuration identifier must be 0 to 255");
            segment.config_id = static_cast<int>(id);
            uint64_t flags = parse_hex(words[4], context);
            if (flags > 0xFF) throw Error(context + "flags must fit 8 bits");
            segment.flags = static_cast<uint8_t>(flags);
            segment.core_reset_before = reset_pending;
            reset_pending = false;
            file.segments.push_back(segment);
        } else if (directive == "stream") {
            if (words.size() != 3) throw Error(context + "expected: stream TIME LENGTH");
            SegmentSpec stream;
            stream.stream = true;
            stream.time = parse_number(words[1], context);
            if (stream.time > time_mask) throw Error(context + "stream time above 48 bits");
            uint64_t length = parse_number(words[2], context);
            if (length < 16 || length > 1u << 26) throw Error(context + "stream length out of range");
            stream.length = static_cast<int>(length);
            stream.core_reset_before = reset_pending;
            reset_pending = false;
            file.segments.push_back(stream);
            stream_line = number;
        } else if (directive == "update") {
            if (words.size() != 4) throw Error(context + "expected: update OFFSET CONFIG_ID FLAGS_HEX");
            if (stream_line == 0) throw Error(context + "update outside a stream");
            SegmentSpec& stream = file.segments.back();
            uint64_t offset = parse_number(words[1], context);
            if (offset >= static_cast<uint64_t>(stream.length)) throw Error(context + "update offset past the stream end");
            if (!stream.updates.empty() && offset < static_cast<uint64_t>(stream.updates.back().offset) + 64)
                throw Error(context + "samples with seg_update must lie at least 64 apart");
            uint64_t id = parse_number(words[2], context);
            if (id > 255) throw Error(context + "configuration identifier must be 0 to 255");
            uint64_t flags = parse_hex(words[3], context);
            if (flags > 0xFF) throw Error(context + "flags must fit 8 bits");
            stream.updates.push_back({static_cast<int>(offset), static_cast<int>(id), static_cast<uint8_t>(flags)});
            if (offset == 0) {
                stream.config_id = static_cast<int>(id);
                stream.flags = static_cast<uint8_t>(flags);
            }
        } else if (directive == "core_reset") {
            if (words.size() != 1) throw Error(context + "core_reset takes no argument");
            reset_pending = true;
        } else if (directive == "seglen") {
            if (words.size() != 2) throw Error(context + "expected: seglen N");
            uint64_t length = parse_number(words[1], context);
            if (length < 1 || length > 1u << 20) throw Error(context + "seglen out of range");
            file.seglen = static_cast<int>(length);
        } else {
            throw Error(context + "unknown directive '" + directive + "'");
        }
    }
    close_stream();
    for (const auto& segment : file.segments) {
        std::vector<int> named{segment.config_id};
        for (const auto& update : segment.updates) named.push_back(update.config_id);
        for (int id : named)
            if (!file.configs.count(id))
                throw Error(path + ": " + (segment.stream ? "stream" : "segment") + " at time " +
                            std::to_string(segment.time) + " names unknown configuration " + std::to_string(id));
    }
    return file;
}

// ----------------------------------------------------------------------------
// Library loads during a capture
// ----------------------------------------------------------------------------
std::vector<Load> read_loads(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read load file " + path);
    std::vector<Load> loads;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;
        const std::string context = where(path, number);
        if (words.size() != 3) throw Error(context + "expected: TIME SLOT FILE");
        Load load;
        load.time = parse_number(words[0], context);
        if (load.time > time_mask) throw Error(context + "load time above 48 bits");
        if (!loads.empty() && load.time < loads.back().time)
            throw Error(context + "load time before that of the previous load");
        uint64_t slot = parse_number(words[1], context);
        if (slot >= slots) throw Error(context + "library slot must be 0 to 7");
        load.slot = static_cast<int>(slot);
        std::string file_path = words[2];
        if (file_path[0] != '/') file_path = directory_of(path) + "/" + file_path;
        load.data = read_slot(file_path);
        loads.push_back(load);
    }
    return loads;
}

// ----------------------------------------------------------------------------
// Segment length log
// ----------------------------------------------------------------------------
std::map<uint64_t, int> read_lengths(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read segment length file " + path);
    std::map<uint64_t, int> lengths;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;
        const std::string context = where(path, number);
        if (words.size() != 2) throw Error(context + "expected: TIME LENGTH");
        uint64_t time = parse_number(words[0], context);
        if (time > time_mask) throw Error(context + "segment time above 48 bits");
        uint64_t length = parse_number(words[1], context);
        if (length < 1 || length > 1u << 20) throw Error(context + "segment length out of range");
        if (!lengths.emplace(time, static_cast<int>(length)).second)
            throw Error(context + "second segment at time " + words[0]);
    }
    return lengths;
}

// ----------------------------------------------------------------------------
// Stimulus file
// ----------------------------------------------------------------------------
Stimulus read_stimulus(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read stimulus file " + path);
    Stimulus stimulus;
    bool have_header = false;
    uint64_t count = 0;
    std::string line;
    int number = 0;

    while (std::getline(in, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        if (line.compare(0, 2, "//") == 0) {
            std::istringstream fields(line.substr(2));
            std::string key, value;
            if (!(fields >> key)) continue;
            if (key == "flags") {
                if (!have_header || !stimulus.samples.empty() || stimulus.flags >= 0)
                    throw Error(where(path, number) + "a flags line must follow the header, once, before the samples");
                std::string rest;
                if (!(fields >> value) || (fields >> rest) || value.size() > 2 || !is_hex(value))
                    throw Error(where(path, number) + "flags line must read '// flags HH'");
                stimulus.flags = static_cast<int>(std::stoul(value, nullptr, 16));
                continue;
            }
            if (key != "start") continue;
            if (have_header) throw Error(where(path, number) + "second header line");
            fields >> value;
            stimulus.start = parse_number(value, where(path, number));
            if (!(fields >> key >> value) || key != "count")
                throw Error(where(path, number) + "header must read '// start T0 count N ...'");
            count = parse_number(value, where(path, number));
            have_header = true;
            continue;
        }
        if (line.find_first_not_of(" \t") == std::string::npos) continue;
        if (!have_header) throw Error(path + ": sample before the '// start T0 count N' header");
        if (line.size() != 48 || !is_hex(line))
            throw Error(where(path, number) + "sample line must be 48 hex digits");
        std::array<uint16_t, channels> sample{};
        for (int c = 0; c < channels; ++c)
            sample[c] = static_cast<uint16_t>(std::stoul(line.substr((channels - 1 - c) * 3, 3), nullptr, 16));
        stimulus.samples.push_back(sample);
    }
    if (!have_header) throw Error(path + ": no '// start T0 count N' header");
    if (stimulus.samples.size() != count)
        throw Error(path + ": header gives " + std::to_string(count) + " samples, file holds " +
                    std::to_string(stimulus.samples.size()));
    if (count == 0) throw Error(path + ": stimulus holds no sample");
    if (stimulus.start + count - 1 > time_mask) throw Error(path + ": sample times run past 48 bits");
    return stimulus;
}

// ----------------------------------------------------------------------------
// Played segments and rejects
// ----------------------------------------------------------------------------
std::map<uint64_t, Stimulus> read_played(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read played segment list " + path);
    std::map<uint64_t, Stimulus> played;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;
        const std::string context = where(path, number);
        if (words.size() != 2) throw Error(context + "expected: TIME SEGMENT_FILE");
        const uint64_t time = parse_number(words[0], context);
        std::string file_path = words[1];
        if (file_path[0] != '/') file_path = directory_of(path) + "/" + file_path;
        Stimulus segment = read_stimulus(file_path);
        const uint64_t length = segment.samples.size();

        // the sample window plays only these lengths, and never across a 48-bit wrap
        if (length < 64 || length > 2048 || length % 16 != 0)
            throw Error(context + file_path + " holds " + std::to_string(length) +
                        " samples; a played segment has a multiple of 16 from 64 to 2,048");
        if (time + length - 1 > time_mask) throw Error(context + "played segment runs past 48-bit time");
        segment.start = time;
        if (!played.emplace(time, std::move(segment)).second)
            throw Error(context + "second played segment at time " + words[0]);
    }
    return played;
}

std::map<uint64_t, uint16_t> read_rejects(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read reject list " + path);
    std::map<uint64_t, uint16_t> rejects;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;
        const std::string context = where(path, number);
        if (words.size() != 2) throw Error(context + "expected: TIME MASK_HEX");
        const uint64_t time = parse_number(words[0], context);
        if (time > time_mask) throw Error(context + "sample time above 48 bits");
        const uint64_t mask = parse_hex(words[1], context);
        if (mask == 0 || mask > 0xFFFF) throw Error(context + "reject mask must be 1 to ffff");
        if (!rejects.emplace(time, static_cast<uint16_t>(mask)).second)
            throw Error(context + "second reject line at time " + words[0]);
    }
    return rejects;
}

// ----------------------------------------------------------------------------
// Expected marker and record list
// ----------------------------------------------------------------------------
std::vector<Item> read_expected(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read " + path);
    std::vector<Item> items;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::istringstream fields(line);
        std::string tag, value, extra;
        if (!(fields >> tag) || tag[0] == '#' || tag.compare(0, 2, "//") == 0) continue;
        if (!(fields >> value) || (fields >> extra) || (tag != "M" && tag != "R") || value.size() != 16 ||
            !is_hex(value))
            throw Error(where(path, number) + "expected 'M' or 'R' and 16 hex digits");
        items.push_back({tag == "M" ? Kind::marker : Kind::record, std::stoull(value, nullptr, 16)});
    }
    return items;
}

void write_expected(const std::string& path, const std::vector<Item>& items) {
    std::ofstream out(path);
    if (!out) throw Error("cannot write " + path);
    char line[32];
    for (const auto& item : items) {
        std::snprintf(line, sizeof line, "%c %016llx\n", item.kind == Kind::marker ? 'M' : 'R',
                      static_cast<unsigned long long>(item.payload));
        out << line;
    }
    if (!out) throw Error("write failed on " + path);
}

}  // namespace pet
