// ============================================================================
// txe_sweep.cpp : bridge adapter under every periodic usb_txe_n pattern
// ============================================================================

#include "Vbridge_adapter.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

namespace {

// ----------------------------------------------------------------------------
// Traffic
// ----------------------------------------------------------------------------
enum Mix { LONE_ANSWERS, SHORT_RECORDS, RECORDS_WITH_READS, LONG_RECORD, WRITE_THEN_READ, MIX_COUNT };

const char* const MIX_NAMES[MIX_COUNT] = {"lone_answers", "short_records", "records_with_reads", "long_record",
                                          "write_then_read"};

const int START_OFFSETS = 6;
const long RUN_EDGES    = 40000;
const long STOP_EDGES   = 3000;  // no word taken for this long while words wait

uint32_t readData(uint16_t address) { return address * 0x9E3779B1u ^ 0x5A5A0000u; }

struct Bench {
    Vbridge_adapter* device;

    // Pins and bridge
    int wr_n = 1, rd_n = 1, oe_n = 1;
    uint16_t data = 0;
    std::deque<uint16_t> hostWords;
    int ack = 0;
    std::deque<std::pair<uint32_t, int>> streamWords;  // word, bit 0 first, bit 1 last

    // Expected words
    std::deque<uint16_t> answerWords;
    std::deque<int> answerLengths;
    std::deque<uint32_t> recordWords;
    int recordsDone = 0;

    // Parser of the words taken
    int answerLeft = 0, chunkLeft = 0, chunkLast = 0, recordOpen = 0, half = 0;
    uint16_t lowHalf = 0;
    long lastTake = 0;
    std::string error;

    bool quiet() const {
        return hostWords.empty() && answerWords.empty() && streamWords.empty() && recordWords.empty();
    }

    void read(uint16_t header, uint16_t address) {
        hostWords.push_back(header);
        hostWords.push_back(address);
        int count = (header & 0xFFF) + 1;
        answerWords.push_back(header);
        answerWords.push_back(address);
        for (int i = 0; i < count; ++i) {
            answerWords.push_back(readData(address) & 0xFFFF);
            answerWords.push_back(readData(address) >> 16);
        }
        answerLengths.push_back(2 + 2 * count);
    }

    void write(uint16_t header, uint16_t address) {
        hostWords.push_back(header);
        hostWords.push_back(address);
        for (int i = 0; i <= (header & 0xFFF); ++i) {
            hostWords.push_back(0x1111 * i);
            hostWords.push_back(0x2222);
        }
        answerWords.push_back(header);
        answerWords.push_back(address);
        answerLengths.push_back(2);
    }

    void record(int length, uint32_t& next) {
        for (int i = 0; i < length; ++i) {
            streamWords.push_back({next, (i == 0 ? 1 : 0) | (i == length - 1 ? 2 : 0)});
            recordWords.push_back(next++);
        }
    }

    void fail(const char* what, unsigned got, unsigned expected, long edge) {
        char text[160];
        std::snprintf(text, sizeof text, "%s %x, expected %x, at edge %ld", what, got, expected, edge);
        error = text;
    }

    void take(uint16_t word, long edge) {
        lastTake = edge;
        if (!error.empty()) return;

        // Answer or chunk header
        if (chunkLeft == 0 && answerLeft == 0) {
            if (word >> 12 == 5) {
                chunkLeft = (word & 0x3FF) + 1;
                chunkLast = (word >> 10) & 1;
                half      = 0;
                if ((word >> 11) & 1) {
                    if (recordOpen) return fail("first chunk inside a record, header", word, 0, edge);
                    recordOpen = 1;
                } else if (!recordOpen) {
                    return fail("chunk without a first chunk, header", word, 0, edge);
                }
                return;
            }
            if (answerLengths.empty()) return fail("word outside any answer", word, 0, edge);
            answerLeft = answerLengths.front();
            answerLengths.pop_front();
        }

        // Answer words
        if (answerLeft != 0) {
            if (answerWords.front() != word) return fail("answer word", word, answerWords.front(), edge);
            answerWords.pop_front();
            --answerLeft;
            return;
        }

        // Record words, low half first
        if (!half) {
            lowHalf = word;
            half    = 1;
        } else {
            uint32_t value = static_cast<uint32_t>(word) << 16 | lowHalf;
            half           = 0;
            if (recordWords.empty()) return fail("record word", value, 0, edge);
            if (recordWords.front() != value) return fail("record word", value, recordWords.front(), edge);
            recordWords.pop_front();
        }
        if (--chunkLeft == 0 && chunkLast) recordOpen = 0;
    }
};

// ----------------------------------------------------------------------------
// One run
// ----------------------------------------------------------------------------
// Returns 0 when every word arrived, 1 when the words stopped, 2 on a wrong word.
int run(VerilatedContext* context, const std::vector<int>& pattern, int mix, int offset, std::string& detail) {
    Vbridge_adapter device(context);
    Bench bench;
    bench.device = &device;

    // Reset
    device.host_clk = 0;
    device.host_rst_n = 0;
    device.usb_be_q = 3;
    device.usb_rxf_n_q = 1;
    device.usb_txe_n_q = 1;
    device.stream_stop = 0;
    device.stream_enable = mix != LONE_ANSWERS && mix != WRITE_THEN_READ;
    device.eval();
    device.host_clk = 1;
    device.eval();
    device.host_clk = 0;
    device.eval();
    device.host_rst_n = 1;
    device.eval();

    // Traffic is started only while nothing is in flight, so that words are often alone
    const bool answers    = mix == LONE_ANSWERS || mix == RECORDS_WITH_READS || mix == WRITE_THEN_READ;
    const int maxRecords  = mix == LONE_ANSWERS || mix == WRITE_THEN_READ ? 0 : mix == LONG_RECORD ? 1 : 10;
    const int maxPackets  = !answers ? 0 : mix == RECORDS_WITH_READS ? maxRecords : 12;
    int packets = 0, records = 0;
    long nextStart = 20 + offset;
    uint32_t nextRecordWord = 0x100;
    const int period = static_cast<int>(pattern.size());

    long edge = 1;
    bool stopped = false;
    for (; edge < RUN_EDGES; ++edge) {
        int txe_n = pattern[edge % period];

        // Next traffic
        bool quiet = bench.quiet();
        if (edge >= nextStart && quiet && (packets < maxPackets || records < maxRecords)) {
            if (mix == RECORDS_WITH_READS || mix == SHORT_RECORDS || mix == LONG_RECORD) {
                int length = mix == LONG_RECORD ? 400 : records % 4 == 3 ? 130 : 1 + records % 4;
                bench.record(length, nextRecordWord);
                ++records;
                if (mix == RECORDS_WITH_READS) bench.read(0x4000, 0x40 + packets++);
            } else if (mix == WRITE_THEN_READ) {
                bench.write(0x1000, 0x27);
                bench.read(0x4000, 0x60 + packets);
                packets += 2;
            } else {
                uint16_t header = packets % 3 == 2 ? 0x0001 : 0x0000;
                if (packets % 2 == 0) bench.write(0x1000 | header, 0x20 + packets);
                else                  bench.read(0x4000 | header, 0x20 + packets);
                ++packets;
            }
            nextStart = edge + 30 + 7 * offset + (packets + records) % 5;
            quiet = false;
        }
        if (quiet && packets >= maxPackets && records >= maxRecords && edge > nextStart) break;
        if (!quiet && edge - bench.lastTake > STOP_EDGES && edge > nextStart + STOP_EDGES) {
            stopped = true;
            break;
        }

        // Bridge at this edge. The data and wr_n pins are driven directly by the
        // adapter, so they are read before the edge; the other pins come from
        // registers loaded at the edge before.
        bench.wr_n = device.usb_wr_n_pin;
        bench.data = device.usb_data_pin;
        int rxf_n = bench.hostWords.empty();
        uint16_t bus = rxf_n ? 0xDEAD : bench.hostWords.front();
        if (!bench.wr_n && !txe_n) bench.take(bench.data, edge);
        if (!bench.oe_n && !bench.rd_n && !rxf_n) bench.hostWords.pop_front();
        if (!bench.wr_n && !bench.oe_n) bench.error = "usb_wr_n and usb_oe_n low together";

        // Device at this edge, register bus answered one cycle after the request
        device.host_rdata = readData(device.host_addr);
        int rd_n = device.usb_rd_n_next, oe_n = device.usb_oe_n_next;
        int ack = device.host_req && !bench.ack;
        bool streamTake = device.stream_valid && device.stream_ready;
        bench.recordsDone += device.stream_record_done;
        device.host_clk = 1;
        device.eval();

        bench.rd_n = rd_n;
        bench.oe_n = oe_n;
        bench.ack = ack;
        device.host_ack = ack;
        if (streamTake) bench.streamWords.pop_front();
        device.usb_txe_n_q = txe_n;
        device.usb_rxf_n_q = rxf_n;
        device.usb_data_q = bus;
        device.stream_valid = !bench.streamWords.empty();
        if (device.stream_valid) {
            device.stream_data = bench.streamWords.front().first;
            device.stream_first = bench.streamWords.front().second & 1;
            device.stream_last = bench.streamWords.front().second >> 1;
        }
        device.host_clk = 0;
        device.eval();
        if (!bench.error.empty()) break;
    }

    // Last record done pulse
    for (int i = 0; i < 4; ++i) {
        bench.recordsDone += device.stream_record_done;
        device.host_clk = 1;
        device.eval();
        device.host_clk = 0;
        device.eval();
    }
    device.final();

    char text[200];
    std::snprintf(text, sizeof text, "answer words left %zu, record words left %zu, records done %d of %d, "
                  "last word taken at edge %ld of %ld",
                  bench.answerWords.size(), bench.recordWords.size(), bench.recordsDone, maxRecords,
                  bench.lastTake, edge);
    detail = bench.error.empty() ? text : bench.error;
    if (!bench.error.empty()) return 2;
    if (stopped) return 1;
    if (!bench.quiet() || bench.recordsDone != maxRecords) {
        detail = std::string("run ended early, ") + text;
        return 2;
    }
    return 0;
}

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------
// One period at a time, with at least one low edge. Single high edges are swept too,
// although the bridge is assumed to hold usb_txe_n high for two, so that no word
// depends on that figure.
bool hasLow(const std::vector<int>& pattern) {
    for (int level : pattern)
        if (!level) return true;
    return false;
}

std::string text(const std::vector<int>& pattern) {
    std::string levels;
    for (int level : pattern) levels += level ? 'H' : 'L';
    return levels;
}

// The rotation that sorts first, so that every phase of a pattern has one name
std::string canonical(const std::string& levels) {
    std::string best;
    for (size_t i = 0; i < levels.size(); ++i) {
        std::string rotation = levels.substr(i) + levels.substr(0, i);
        if (best.empty() || rotation < best) best = rotation;
    }
    return best;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: %s LONGEST_PERIOD\n", argv[0]);
        return 2;
    }
    const int longest = std::atoi(argv[1]);
    if (longest < 1 || longest > 16) {
        std::fprintf(stderr, "txe_sweep: the longest period must be 1 to 16 edges\n");
        return 2;
    }
    auto context = std::make_unique<VerilatedContext>();

    long runs = 0, stops = 0, errors = 0;
    for (int period = 1; period <= longest; ++period) {
        for (uint32_t bits = 0; bits < (1u << period); ++bits) {
            std::vector<int> pattern(period);
            for (int i = 0; i < period; ++i) pattern[i] = (bits >> i) & 1;
            if (!hasLow(pattern)) continue;
            for (int mix = 0; mix < MIX_COUNT; ++mix) {
                for (int offset = 0; offset < START_OFFSETS; ++offset) {
                    std::string detail;
                    int result = run(context.get(), pattern, mix, offset, detail);
                    ++runs;
                    if (result == 0) continue;
                    std::string levels = text(pattern);
                    std::printf("%s %s %s %s offset %d: %s\n", result == 1 ? "STOP" : "ERROR",
                                canonical(levels).c_str(), levels.c_str(), MIX_NAMES[mix], offset, detail.c_str());
                    (result == 1 ? stops : errors)++;
                }
            }
        }
    }
    std::printf("txe_sweep: %ld runs of periods 1 to %d edges, %ld stopped, %ld with wrong words\n", runs, longest,
                stops, errors);
    return errors ? 1 : 0;
}
