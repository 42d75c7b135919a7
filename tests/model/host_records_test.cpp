// ============================================================================
// host_records_test.cpp : record chunk handling of the bridge model
// ============================================================================

#include <cstdio>
#include <string>
#include <vector>

#include "host_model.h"

namespace {

constexpr uint64_t CYCLE_FS = 10'000'000;

class Bench {
  public:
    Bench(FILE* log, FILE* trace, FILE* records) : m_host({}, log, trace, 1, quiet()) {
        m_host.setRecordLog(records);
        idle();
    }

    void word(uint16_t value) {
        DevicePins pins{true, false, true, value, 0xFFFF, 3, 3};
        m_now += CYCLE_FS / 2;
        m_host.risingEdge(m_now, pins);
        m_now += CYCLE_FS / 2;
        m_host.fallingEdge(m_now, pins, m_bridge);
    }

    void chunk(bool first, bool last, const std::vector<uint32_t>& words, size_t halves = 0) {
        size_t count = halves ? halves : 2 * words.size();
        word(static_cast<uint16_t>(5u << 12 | (first ? 1u << 11 : 0) | (last ? 1u << 10 : 0) | (count - 1)));
        size_t sent = 0;
        for (uint32_t value : words) {
            if (sent++ < count) word(static_cast<uint16_t>(value & 0xFFFF));
            if (sent++ < count) word(static_cast<uint16_t>(value >> 16));
        }
    }

    HostModel& host() { return m_host; }
    uint64_t now() const { return m_now; }

  private:
    static HostSettings quiet() {
        HostSettings settings;
        settings.stall_per_mille = 0;
        return settings;
    }

    void idle() {
        DevicePins pins{true, true, true, 0, 0, 0, 0};
        m_now += CYCLE_FS;
        m_host.fallingEdge(m_now, pins, m_bridge);
    }

    HostModel m_host;
    BridgePins m_bridge;
    uint64_t m_now = 0;
};

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) return 1;
    std::string dir = argv[1];
    FILE* log = std::fopen((dir + "/host.log").c_str(), "w");
    FILE* trace = std::fopen((dir + "/trace.log").c_str(), "w");
    FILE* records = std::fopen((dir + "/records.log").c_str(), "w");
    if (!log || !trace || !records) return 1;
    Bench bench(log, trace, records);

    // complete record in two chunks
    bench.chunk(true, false, {0x4D520101, 0x00000001});
    bench.chunk(false, true, {0xCAFEF00D});

    // single-chunk record
    bench.chunk(true, true, {0x11112222, 0x33334444, 0x55556666});

    // host reset in mid-record, then the record again
    bench.chunk(true, false, {0xAAAA0001});
    bench.host().hostReset(bench.now());
    bench.chunk(true, true, {0xAAAA0001, 0xAAAA0002});

    // another first chunk while a record is open
    bench.chunk(true, false, {0xBBBB0001});
    bench.chunk(true, true, {0xBBBB0002});

    // SDRAM reset inside a chunk: the rest of the chunk is dropped with the record
    bench.chunk(true, false, {0xCCCC0001});
    bench.word(5u << 12 | 3);
    bench.word(0x0002);
    bench.host().recordReset(bench.now(), "sdram_reset");
    bench.word(0xCCCC);
    bench.word(0x0003);
    bench.word(0xCCCC);
    bench.chunk(true, true, {0xDDDD0001});

    // malformed chunks
    bench.chunk(true, true, {0xEEEE0001, 0xEEEE0002}, 3);
    bench.chunk(false, true, {0xEEEE0003});

    // a record longer than two slots
    std::vector<uint32_t> block(128, 0x12345678);
    bench.chunk(true, false, block);
    for (int i = 0; i < 512; ++i) bench.chunk(false, false, block);
    bench.chunk(false, true, block);

    // open at the end
    bench.chunk(true, false, {0xFFFF0001});
    bench.host().finish(bench.now());

    std::fclose(log);
    std::fclose(trace);
    std::fclose(records);
    std::printf("records %llu errors %llu packet_errors %llu\n",
                static_cast<unsigned long long>(bench.host().recordsReceived()),
                static_cast<unsigned long long>(bench.host().recordErrors()),
                static_cast<unsigned long long>(bench.host().packetErrors()));
    return 0;
}
