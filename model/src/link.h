// ============================================================================
// link.h : event link framing, CRC and 8b/10b
// ============================================================================
#pragma once

#include "model.h"

namespace pet {

constexpr uint8_t frame_type_record = 0x52;
constexpr uint8_t frame_type_marker = 0x4D;

uint32_t crc32(const std::vector<uint8_t>& bytes);

struct Symbol {
    uint8_t value;
    bool control;
};

constexpr Symbol symbol_idle{0xBC, true};   // K28.5
constexpr Symbol symbol_start{0xFB, true};  // K27.7
constexpr Symbol symbol_end{0xFD, true};    // K29.7

class Encoder8b10b {
public:
    // 10-bit code with bit a in bit 9; disparity is -1 or +1
    int encode(Symbol symbol);
    int disparity() const { return disparity_; }
private:
    int disparity_ = -1;
};

int code_8b10b(Symbol symbol, int disparity);
int disparity_after(int code, int disparity);

std::vector<Symbol> frame_items(const std::vector<Item>& items, int idle_between);
std::string serialize(const std::vector<Symbol>& symbols);

struct Frame {
    uint64_t bit_offset = 0;
    uint8_t type = 0;
    std::vector<uint64_t> payloads;
    bool good = false;
    bool cut = false;         // ended by /K/ or /S/ without a fault; payloads holds its complete items
    bool has_type = false;
    std::string problem;
};

struct LinkDecode {
    std::vector<Frame> frames;
    std::vector<std::string> errors;  // code, disparity and framing errors outside frames
    uint64_t bits = 0;
    uint64_t skipped_bits = 0;
    uint64_t symbols = 0;
    uint64_t realignments = 0;
    uint64_t outage_symbols = 0;  // symbols outside frames while link resets are allowed
    std::vector<uint64_t> breaks;  // bit positions of realignments and outage symbols
};

std::string read_bits(const std::string& path);
LinkDecode decode_link(const std::string& bits, bool allow_realign = false);

}  // namespace pet
