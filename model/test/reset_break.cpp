// ============================================================================
// reset_break.cpp : link reset cuts against the decoder
// ============================================================================
#include "../src/link.h"

#include <cstdio>
#include <cstdlib>
#include <string>

using namespace pet;

namespace {

std::string code_bits(int code) {
    std::string bits;
    for (int bit = 9; bit >= 0; --bit) bits += (code >> bit & 1) ? '1' : '0';
    return bits;
}

// bits of SYMBOLS from disparity -1, and the disparity before each symbol
struct Line {
    std::string bits;
    std::vector<size_t> starts;
    int disparity = -1;
    void add(Symbol symbol) {
        const int code = code_8b10b(symbol, disparity);
        starts.push_back(bits.size());
        bits += code_bits(code);
        disparity = disparity_after(code, disparity);
    }
};

Line idle_line(int count) {
    Line line;
    for (int i = 0; i < count; ++i) line.add(symbol_idle);
    return line;
}

// the pins after the release: the pattern words, then K28.5 from negative
std::string resume(int words) {
    std::string bits;
    for (int i = 0; i < words; ++i) bits += "0101";
    return bits + idle_line(12).bits;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2 || std::atoi(argv[1]) < 1) {
        std::fprintf(stderr, "usage: reset_break WORDS\n"
                             "  cuts idle and frames at every symbol and bit pair, then sends WORDS words\n"
                             "  of 0101 and idle, and requires the decoder to see every cut\n");
        return 2;
    }
    const int words = std::atoi(argv[1]);
    long cases = 0, unseen = 0, whole = 0, garbage = 0, discarded = 0;

    // cut between frames: idle, or the /S/ of the next frame leaving
    for (Symbol leaving : {symbol_idle, symbol_start}) {
        for (int lead = 11; lead <= 12; ++lead) {
            Line line = idle_line(lead);
            line.add(leaving);
            for (size_t cut = 0; cut < 10; cut += 2) {
                const std::string bits = line.bits.substr(0, line.starts.back() + cut) + resume(words);
                const LinkDecode link = decode_link(bits, true);
                ++cases;
                if (link.breaks.empty() && link.frames.empty()) {
                    ++unseen;
                    if (unseen <= 5)
                        std::printf("reset_break: no break, %02x leaving after %zu bits, disparity %+d\n",
                                    leaving.value, cut, lead % 2 ? 1 : -1);
                }
            }
        }
    }

    // cut inside a record frame, at every symbol, for every byte value
    for (int value = 0; value < 256; ++value) {
        for (int lead = 11; lead <= 12; ++lead) {
            Line line = idle_line(lead);
            std::vector<uint8_t> covered{frame_type_record};
            for (int i = 0; i < 8; ++i) covered.push_back(static_cast<uint8_t>(value ^ (i * 0x25)));
            const uint32_t crc = crc32(covered);
            for (int i = 3; i >= 0; --i) covered.push_back(static_cast<uint8_t>(crc >> (8 * i)));
            line.add(symbol_start);
            for (uint8_t byte : covered) line.add({byte, false});
            line.add(symbol_end);
            for (size_t symbol = 1; symbol < line.starts.size() - lead; ++symbol) {
                for (size_t cut = 0; cut < 10; cut += 2) {
                    const size_t at = line.starts[lead + symbol] + cut;
                    const std::string bits = line.bits.substr(0, at) + resume(words);
                    const LinkDecode link = decode_link(bits, true);
                    ++cases;
                    bool taken = false, cut_seen = false;
                    for (const auto& frame : link.frames) {
                        taken = taken || frame.good;
                        cut_seen = cut_seen || !frame.good;
                    }
                    if (link.breaks.empty() && !cut_seen) {
                        ++unseen;
                        std::printf("reset_break: no break, frame byte %02x, symbol %zu, %zu bits\n", value, symbol,
                                    cut);
                    }
                    // a frame that ends in the cut must be taken as cut, not as a link error
                    for (const auto& frame : link.frames)
                        if (!frame.good && !frame.cut) {
                            ++discarded;
                            if (discarded <= 5)
                                std::printf("reset_break: cut frame discarded (%s), byte %02x, symbol %zu, "
                                            "%zu bits\n", frame.problem.c_str(), value, symbol, cut);
                        }
                    // a cut frame may hold only the record sent whole before the cut
                    uint64_t sent = 0;
                    for (int b = 1; b <= 8; ++b) sent = sent << 8 | covered[b];
                    for (const auto& frame : link.frames)
                        if (frame.cut && !frame.payloads.empty() && (symbol < 10 || frame.payloads[0] != sent)) {
                            ++garbage;
                            std::printf("reset_break: cut frame holds a record not sent, byte %02x, symbol %zu, "
                                        "%zu bits\n", value, symbol, cut);
                        }
                    if (taken) {
                        ++whole;
                        std::printf("reset_break: cut frame taken whole, byte %02x, symbol %zu, %zu bits\n", value,
                                    symbol, cut);
                    }
                }
            }
        }
    }

    std::printf("reset_break: %d words of 0101, %ld cuts, %ld without a break, %ld cut frames taken whole, "
                "%ld with a record not sent, %ld discarded as link errors\n",
                words, cases, unseen, whole, garbage, discarded);
    return unseen == 0 && whole == 0 && garbage == 0 && discarded == 0 ? 0 : 1;
}
