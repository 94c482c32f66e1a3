// ============================================================================
// model.h : shared types of the bit-exact model
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace pet {

constexpr int channels = 16;
constexpr int phases = 64;
constexpr int taps = 16;
constexpr int slots = 8;
constexpr int backlog_limit = 48;
constexpr uint64_t time_mask = (uint64_t(1) << 48) - 1;

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// ----------------------------------------------------------------------------
// Deterministic arithmetic and random numbers
// ----------------------------------------------------------------------------
double det_exp(double x);
double det_log(double x);
double pulse_shape(double t, double peaking = 4.5);
int64_t round_half_away(double value);

class Random {
public:
    explicit Random(uint64_t seed);
    uint64_t next();
    double uniform();        // [0, 1)
    double gaussian();       // mean 0, sigma 1
    double exponential();    // mean 1
private:
    uint64_t state_[4];
    bool have_spare_ = false;
    double spare_ = 0.0;
};

// ----------------------------------------------------------------------------
// Library, configuration, stimulus
// ----------------------------------------------------------------------------
using Slot = std::array<std::array<int32_t, taps>, phases>;

struct Library {
    std::array<Slot, slots> slot{};
};

// ----------------------------------------------------------------------------
// Pulse shapes and library slots
// ----------------------------------------------------------------------------
constexpr double reference_peaking = 4.5;
constexpr double peaking_min = 3.5;
constexpr double peaking_max = 5.5;
constexpr int coefficient_max = 131071;
constexpr int offset_min = -128;
constexpr int offset_max = 127;

// the first maximum of a sampled pulse lies a to a + 1 samples after its start
double peak_delay(double peaking);
int derived_offset(double peaking);

struct SlotInfo {
    double margin = 1.0;
    int low = 0;
    int high = 0;
};

Slot library_slot(double peaking, int offset, SlotInfo* info = nullptr);
Slot reference_slot(double* worst_margin = nullptr);
void write_slot(const std::string& path, const Slot& slot, double peaking = reference_peaking, int offset = 0);
Slot read_slot(const std::string& path);

struct Config {
    int id = 0;
    int slot_a = 0;
    int slot_b = 1;
    uint16_t layer = 0;
    int offset_a = 0;
    int offset_b = 0;
    std::array<int, channels> threshold{};
    std::array<int, channels> rearm{};
    Config();
};

struct Update {
    int offset = 0;
    int config_id = 0;
    uint8_t flags = 0;
};

// A segment has seg_restart and seg_update on its first sample and seg_last
// on its last.  A stream restarts once and then only updates, at the offsets
// in updates (the first at offset 0), and never ends with seg_last.
struct SegmentSpec {
    uint64_t time = 0;
    int length = 0;
    int config_id = 0;
    uint8_t flags = 0;
    bool core_reset_before = false;
    bool stream = false;
    std::vector<Update> updates;
};

// slot SLOT holds data from the first marker at time or later, in replay order
struct Load {
    uint64_t time = 0;
    int slot = 0;
    Slot data{};
};

std::vector<Load> read_loads(const std::string& path);

struct ConfigFile {
    Library library;
    std::map<int, Config> configs;
    std::vector<SegmentSpec> segments;
    int seglen = 2048;
};

ConfigFile read_config(const std::string& path);

// length of each replayed segment by the time of its first sample
std::map<uint64_t, int> read_lengths(const std::string& path);

// A segment file is a stimulus whose second comment line gives seg_flags;
// flags stays -1 for a stimulus without one.
struct Stimulus {
    uint64_t start = 0;
    int flags = -1;
    std::vector<std::array<uint16_t, channels>> samples;
    bool contains(uint64_t time, int length) const;
    const std::array<uint16_t, channels>& at(uint64_t time) const {
        return samples[time - start];
    }
};

Stimulus read_stimulus(const std::string& path);

// played segments by marker time, each a segment file moved to that time
std::map<uint64_t, Stimulus> read_played(const std::string& path);

// channels to reject by sample time
std::map<uint64_t, uint16_t> read_rejects(const std::string& path);

// ----------------------------------------------------------------------------
// Link items: markers and records in link order
// ----------------------------------------------------------------------------
enum class Kind : uint8_t { marker, record };

struct Item {
    Kind kind;
    uint64_t payload;
};

std::vector<Item> read_expected(const std::string& path);
void write_expected(const std::string& path, const std::vector<Item>& items);

}  // namespace pet
