// ============================================================================
// link.cpp : event link framing, CRC and 8b/10b
// ============================================================================
#include "link.h"

#include <fstream>
#include <unordered_map>

namespace pet {

// ----------------------------------------------------------------------------
// CRC-32 of IEEE 802.3
// ----------------------------------------------------------------------------
uint32_t crc32(const std::vector<uint8_t>& bytes) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : bytes) {
        crc ^= byte;
        for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return crc ^ 0xFFFFFFFFu;
}

// ----------------------------------------------------------------------------
// 8b/10b code tables, IEEE 802.3 clause 36
// ----------------------------------------------------------------------------
namespace {

// abcdei for running disparity negative and positive, index EDCBA
const char* const code_6b[32][2] = {
    {"100111", "011000"}, {"011101", "100010"}, {"101101", "010010"}, {"110001", "110001"},
    {"110101", "001010"}, {"101001", "101001"}, {"011001", "011001"}, {"111000", "000111"},
    {"111001", "000110"}, {"100101", "100101"}, {"010101", "010101"}, {"110100", "110100"},
    {"001101", "001101"}, {"101100", "101100"}, {"011100", "011100"}, {"010111", "101000"},
    {"011011", "100100"}, {"100011", "100011"}, {"010011", "010011"}, {"110010", "110010"},
    {"001011", "001011"}, {"101010", "101010"}, {"011010", "011010"}, {"111010", "000101"},
    {"110011", "001100"}, {"100110", "100110"}, {"010110", "010110"}, {"110110", "001001"},
    {"001110", "001110"}, {"101110", "010001"}, {"011110", "100001"}, {"101011", "010100"},
};

// fghj for running disparity negative and positive, index HGF; entry 8 is A7
const char* const code_4b[9][2] = {
    {"1011", "0100"}, {"1001", "1001"}, {"0101", "0101"}, {"1100", "0011"}, {"1101", "0010"},
    {"1010", "1010"}, {"0110", "0110"}, {"1110", "0001"}, {"0111", "1000"},
};

// K28.y fghj after the 6-bit block, for entry disparity negative and positive
const char* const code_k28_4b[8][2] = {
    {"0100", "1011"}, {"1001", "0110"}, {"0101", "1010"}, {"0011", "1100"},
    {"0010", "1101"}, {"1010", "0101"}, {"0110", "1001"}, {"1000", "0111"},
};

int bits_of(const char* text) {
    int value = 0;
    for (; *text; ++text) value = value << 1 | (*text == '1');
    return value;
}

int ones(int value) {
    int count = 0;
    for (; value; value >>= 1) count += value & 1;
    return count;
}

int block_disparity(int block, int width, int disparity) {
    int count = ones(block);
    if (2 * count > width) return +1;
    if (2 * count < width) return -1;
    if (width == 6 && block == 0b000111) return +1;
    if (width == 6 && block == 0b111000) return -1;
    if (width == 4 && block == 0b0011) return +1;
    if (width == 4 && block == 0b1100) return -1;
    return disparity;
}

}  // namespace

int disparity_after(int code, int disparity) {
    disparity = block_disparity(code >> 4, 6, disparity);
    return block_disparity(code & 0xF, 4, disparity);
}

int code_8b10b(Symbol symbol, int disparity) {
    int x = symbol.value & 0x1F;
    int y = symbol.value >> 5;
    int column = disparity < 0 ? 0 : 1;

    if (symbol.control) {
        if (x == 28) {
            int block6 = bits_of(column == 0 ? "001111" : "110000");
            return block6 << 4 | bits_of(code_k28_4b[y][column]);
        }
        if (y != 7 || (x != 23 && x != 27 && x != 29 && x != 30))
            throw Error("no 8b/10b control symbol for this value");
        int block6 = bits_of(code_6b[x][column]);
        int middle = block_disparity(block6, 6, disparity);
        return block6 << 4 | bits_of(code_4b[8][middle < 0 ? 0 : 1]);
    }

    int block6 = bits_of(code_6b[x][column]);
    int middle = block_disparity(block6, 6, disparity);
    bool alternate = y == 7 && ((middle < 0 && (x == 17 || x == 18 || x == 20)) ||
                                (middle > 0 && (x == 11 || x == 13 || x == 14)));
    return block6 << 4 | bits_of(code_4b[alternate ? 8 : y][middle < 0 ? 0 : 1]);
}

int Encoder8b10b::encode(Symbol symbol) {
    int code = code_8b10b(symbol, disparity_);
    disparity_ = disparity_after(code, disparity_);
    return code;
}

// ----------------------------------------------------------------------------
// Framing
// ----------------------------------------------------------------------------
namespace {

void append_frame(std::vector<Symbol>& symbols, uint8_t type, const std::vector<uint64_t>& payloads) {
    std::vector<uint8_t> bytes{type};
    for (uint64_t payload : payloads)
        for (int shift = 56; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(payload >> shift));
    uint32_t crc = crc32(bytes);
    for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(crc >> shift));
    symbols.push_back(symbol_start);
    for (uint8_t byte : bytes) symbols.push_back({byte, false});
    symbols.push_back(symbol_end);
}

}  // namespace

std::vector<Symbol> frame_items(const std::vector<Item>& items, int idle_between) {
    constexpr int idle_lead = 8;
    std::vector<Symbol> symbols(idle_lead, symbol_idle);
    size_t i = 0;
    while (i < items.size()) {
        if (i > 0) symbols.insert(symbols.end(), idle_between, symbol_idle);
        if (items[i].kind == Kind::marker) {
            append_frame(symbols, frame_type_marker, {items[i].payload});
            ++i;
            continue;
        }
        std::vector<uint64_t> records;
        while (i < items.size() && items[i].kind == Kind::record && records.size() < 8)
            records.push_back(items[i++].payload);
        append_frame(symbols, frame_type_record, records);
    }
    symbols.insert(symbols.end(), idle_lead, symbol_idle);
    return symbols;
}

std::string serialize(const std::vector<Symbol>& symbols) {
    Encoder8b10b encoder;
    std::string bits;
    bits.reserve(symbols.size() * 10);
    for (Symbol symbol : symbols) {
        int code = encoder.encode(symbol);
        for (int bit = 9; bit >= 0; --bit) bits.push_back((code >> bit) & 1 ? '1' : '0');
    }
    return bits;
}

// ----------------------------------------------------------------------------
// Receiver
// ----------------------------------------------------------------------------
std::string read_bits(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read link file " + path);
    std::string bits, line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        if (line.compare(0, 2, "//") == 0 || line.compare(0, 1, "#") == 0) continue;
        for (char ch : line) {
            if (ch == '0' || ch == '1')
                bits.push_back(ch);
            else if (ch != ' ' && ch != '\t')
                throw Error(path + ":" + std::to_string(number) + ": character other than 0 or 1 in the bit stream");
        }
    }
    return bits;
}

namespace {

struct Decoded {
    Symbol symbol;
    bool valid;
};

// code -> symbol, one table per entry disparity
const std::unordered_map<int, Symbol>& decode_table(int disparity) {
    static std::unordered_map<int, Symbol> tables[2];
    static bool built = false;
    if (!built) {
        for (int column = 0; column < 2; ++column) {
            int entry = column == 0 ? -1 : +1;
            for (int value = 0; value < 256; ++value)
                tables[column][code_8b10b({static_cast<uint8_t>(value), false}, entry)] = {
                    static_cast<uint8_t>(value), false};
            for (int value : {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE})
                tables[column][code_8b10b({static_cast<uint8_t>(value), true}, entry)] = {
                    static_cast<uint8_t>(value), true};
        }
        built = true;
    }
    return tables[disparity < 0 ? 0 : 1];
}

bool same(Symbol a, Symbol b) { return a.value == b.value && a.control == b.control; }

}  // namespace

LinkDecode decode_link(const std::string& bits, bool allow_realign) {
    LinkDecode result;
    result.bits = bits.size();

    // every comma start, aligned or not
    const int comma_negative = code_8b10b(symbol_idle, -1);
    const int comma_positive = code_8b10b(symbol_idle, +1);
    std::vector<size_t> commas;
    std::vector<int> comma_disparity;
    int window = 0;
    for (size_t i = 0; i < bits.size(); ++i) {
        window = ((window << 1) | (bits[i] == '1')) & 0x3FF;
        if (i >= 9 && (window == comma_negative || window == comma_positive)) {
            commas.push_back(i - 9);
            comma_disparity.push_back(window == comma_negative ? -1 : +1);
        }
    }
    if (commas.empty()) {
        result.skipped_bits = bits.size();
        return result;
    }

    // comma alignment on the first K28.5 of either disparity
    size_t position = commas[0];
    int disparity = comma_disparity[0];
    size_t next_comma = 0;
    size_t last_aligned_comma = position;
    std::vector<size_t> error_positions;
    result.skipped_bits = position;

    bool in_frame = false;
    Frame frame;
    size_t first_fault = 0;
    std::vector<uint8_t> bytes;
    std::vector<size_t> byte_positions;

    // A link reset leaves two words of 0101 before its comma, so with link
    // resets allowed only bytes ending eight bits before the comma were sent
    // whole.
    const size_t margin = allow_realign ? 18 : 10;
    auto keep_whole = [&](size_t comma) {
        size_t whole = 0;
        while (whole < bytes.size() && byte_positions[whole] + margin <= comma) ++whole;
        frame.cut = true;
        frame.has_type = whole > 0;
        frame.type = frame.has_type ? bytes[0] : 0;
        for (size_t i = 1; i + 8 <= whole && frame.payloads.size() < 8; i += 8) {
            uint64_t payload = 0;
            for (size_t b = 0; b < 8; ++b) payload = payload << 8 | bytes[i + b];
            frame.payloads.push_back(payload);
        }
    };
    auto close = [&](const std::string& problem) {
        frame.problem = problem;
        frame.good = false;
        result.frames.push_back(frame);
        in_frame = false;
    };

    for (; position + 10 <= bits.size(); position += 10) {
        // A comma off the symbol grid means the sender lost its alignment (a
        // link reset).  With realignment allowed, the symbols since the last
        // aligned comma are taken as the reset's garbage.
        while (next_comma < commas.size() && commas[next_comma] < position) ++next_comma;
        if (next_comma < commas.size() && commas[next_comma] < position + 10 &&
            commas[next_comma] != position) {
            const std::string at = " at bit " + std::to_string(commas[next_comma]);
            if (!allow_realign) {
                result.errors.push_back("comma off the symbol grid" + at);
                error_positions.push_back(commas[next_comma]);
            } else {
                ++result.realignments;
                for (size_t e = result.errors.size(); e-- > 0;)
                    if (error_positions[e] > last_aligned_comma) {
                        result.errors.erase(result.errors.begin() + e);
                        error_positions.erase(error_positions.begin() + e);
                    }
                for (size_t f = result.frames.size(); f-- > 0;)
                    if (!result.frames[f].good && !result.frames[f].cut &&
                        result.frames[f].bit_offset > last_aligned_comma)
                        result.frames.erase(result.frames.begin() + f);
                if (in_frame) {
                    keep_whole(commas[next_comma]);
                    close("frame cut short by a realignment" + at);
                }
                result.breaks.push_back(commas[next_comma]);
                position = commas[next_comma];
                disparity = comma_disparity[next_comma];
            }
        }

        int code = 0;
        for (int bit = 0; bit < 10; ++bit) code = code << 1 | (bits[position + bit] == '1');
        ++result.symbols;

        std::string fault;
        Symbol symbol{0, false};
        const auto& expected = decode_table(disparity);
        auto found = expected.find(code);
        if (found != expected.end()) {
            symbol = found->second;
        } else {
            const auto& other = decode_table(-disparity);
            auto wrong = other.find(code);
            fault = wrong != other.end() ? "disparity error" : "code error";
            if (wrong != other.end()) symbol = wrong->second;
        }
        disparity = disparity_after(code, disparity);
        std::string at = " at bit " + std::to_string(position);

        if (!fault.empty()) {
            if (in_frame) {
                if (frame.problem.empty()) first_fault = position;
                frame.problem = fault + at;
                frame.good = false;
            } else if (allow_realign) {
                ++result.outage_symbols;
                result.breaks.push_back(position);
            } else {
                result.errors.push_back(fault + at);
                error_positions.push_back(position);
            }
            if (fault == "code error") continue;
        }

        if (in_frame) {
            if (!symbol.control) {
                bytes.push_back(symbol.value);
                byte_positions.push_back(position);
                continue;
            }
            if (same(symbol, symbol_end)) {
                if (!frame.problem.empty()) {
                    close(frame.problem);
                    continue;
                }
                if (bytes.size() < 5) {
                    close("frame too short" + at);
                    continue;
                }
                std::vector<uint8_t> covered(bytes.begin(), bytes.end() - 4);
                uint32_t received = 0;
                for (size_t i = bytes.size() - 4; i < bytes.size(); ++i) received = received << 8 | bytes[i];
                frame.type = covered[0];
                size_t payload_bytes = covered.size() - 1;
                if (received != crc32(covered)) {
                    close("bad CRC" + at);
                } else if (frame.type == frame_type_marker && payload_bytes != 8) {
                    close("marker frame with " + std::to_string(payload_bytes) + " payload bytes" + at);
                } else if (frame.type == frame_type_record &&
                           (payload_bytes % 8 != 0 || payload_bytes < 8 || payload_bytes > 64)) {
                    close("record frame with " + std::to_string(payload_bytes) + " payload bytes" + at);
                } else if (frame.type != frame_type_marker && frame.type != frame_type_record) {
                    close("unknown frame type" + at);
                } else {
                    for (size_t i = 1; i + 8 <= covered.size(); i += 8) {
                        uint64_t payload = 0;
                        for (size_t b = 0; b < 8; ++b) payload = payload << 8 | covered[i + b];
                        frame.payloads.push_back(payload);
                    }
                    frame.good = true;
                    result.frames.push_back(frame);
                    in_frame = false;
                }
                continue;
            }
            // Keep the whole items of a frame cut short by a reset.  More than 69
            // bytes (type, eight records, CRC) cannot be a frame.  A reset that
            // keeps the symbol grid leaves the cut symbol and the pattern as code
            // or disparity errors, so with link resets allowed a fault within
            // the margin before the comma is taken as the reset's.
            const bool fault_in_cut = allow_realign && first_fault + margin > position;
            if ((frame.problem.empty() || fault_in_cut) &&
                (same(symbol, symbol_idle) || same(symbol, symbol_start)) && bytes.size() <= 69) {
                keep_whole(position);
                if (!frame.problem.empty()) result.breaks.push_back(position);
            }
            close("frame cut short by a control symbol" + at);
        }

        if (same(symbol, symbol_idle) && fault.empty()) last_aligned_comma = position;

        if (same(symbol, symbol_start)) {
            in_frame = true;
            frame = Frame();
            frame.bit_offset = position;
            bytes.clear();
            byte_positions.clear();
        } else if (!same(symbol, symbol_idle) && fault.empty()) {
            // With link resets allowed, the reset pattern between frames is
            // counted as outage, never taken as data.
            if (allow_realign) {
                ++result.outage_symbols;
                result.breaks.push_back(position);
            } else {
                result.errors.push_back(std::string(symbol.control ? "control symbol" : "data byte") +
                                        " outside a frame" + at);
                error_positions.push_back(position);
            }
        }
    }
    if (in_frame) close("frame not ended by /T/ at the end of the stream");
    return result;
}

}  // namespace pet
