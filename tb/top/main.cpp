// ============================================================================
// main.cpp : pin-level harness event loop and probe logging
// ============================================================================

#include <algorithm>
#include <chrono>
#include <cstddef>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <memory>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "Vtb_top.h"
#include "host_model.h"
#include "json_value.h"
#include "lvds_driver.h"
#include "record_probe.h"
#include "sdram_model.h"
#include "verilated.h"
#ifdef TB_COVERAGE
#include "verilated_cov.h"
#endif
#ifdef TB_TRACE
#include "verilated_fst_c.h"
#endif

namespace {

constexpr uint64_t FS_PER_NS = 1'000'000;
constexpr int NUM_GROUPS = 4;
constexpr int NUM_LANES = 16;

enum ExitCode { EXIT_DONE = 0, EXIT_HARNESS = 1, EXIT_DESIGN_STOPPED = 2, EXIT_RUN_FAULT = 3 };

struct Options {
    std::string caseDir;
    std::string wavePath;
    uint64_t waveStartFs = 0;
    std::vector<std::string> plusArgs;
};

void usage() {
    std::fprintf(stderr,
                 "usage: Vtb_top CASE_DIR [--fst FILE [--fst-start NS]] [+NAME=VALUE ..]\n"
                 "  CASE_DIR holds case.json, lane_00.bits .. lane_15.bits and host.txt;\n"
                 "  host.log, aligned.log, events.log, trace.log, bridge.log and sdram.log are written there,\n"
                 "  with records.log, trace_probe.log and raw.log for the record path.\n"
                 "  --fst needs a build with TB_TRACE=1.\n"
                 "  +NAME=VALUE arguments are plusargs of the testbench monitors.\n");
}

std::string readFile(const std::string& path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw std::runtime_error("cannot open " + path);
    return std::string(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
}

FILE* openLog(const std::string& path) {
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) throw std::runtime_error("cannot write " + path);
    std::setvbuf(file, nullptr, _IOFBF, 1 << 20);
    return file;
}

unsigned long long ns(uint64_t fs) { return static_cast<unsigned long long>(fs / FS_PER_NS); }

// 36-bit lane word l of the packed probe bus
uint64_t laneWord(const VlWide<18>& bus, int lane) {
    unsigned offset = 36u * static_cast<unsigned>(lane);
    unsigned index = offset / 32;
    unsigned shift = offset % 32;
    unsigned __int128 window = bus[index];
    window |= static_cast<unsigned __int128>(bus[index + 1]) << 32;
    if (index + 2 < 18) window |= static_cast<unsigned __int128>(bus[index + 2]) << 64;
    return static_cast<uint64_t>(window >> shift) & ((uint64_t(1) << 36) - 1);
}

// ----------------------------------------------------------------------------
// Probe logging
// ----------------------------------------------------------------------------
class ProbeLog {
  public:
    ProbeLog(FILE* aligned, FILE* events, FILE* trace) : m_aligned(aligned), m_events(events), m_trace(trace) {}

    void first(const Vtb_top& top) {
        m_clock = top.probe_core_clk;
        for (int lane = 0; lane < NUM_LANES; ++lane)
            std::fprintf(m_events, "0 LANE %d %u\n", lane, laneState(top.probe_lane_state, lane));
        for (int group = 0; group < NUM_GROUPS; ++group)
            std::fprintf(m_events, "0 GROUP %d reset %u\n", group, ((top.probe_group_rst_n >> group) & 1) ^ 1u);
        std::fprintf(m_trace, "0 CORE reset %u\n", top.probe_core_rst_n ^ 1u);
        std::fprintf(m_trace, "0 HOST reset %u\n", top.probe_host_rst_n ^ 1u);
        remember(top);
    }

    // The values held before this eval are the ones the core clock edge sampled.
    void afterEval(uint64_t nowFs, const Vtb_top& top) {
        bool clock = top.probe_core_clk;
        if (clock && !m_clock) {
            if (m_valid) writeAligned(nowFs);
            if (m_snapshot) std::fprintf(m_events, "%llu SNAPSHOT\n", ns(nowFs));
            if (m_clear) std::fprintf(m_events, "%llu CLEAR\n", ns(nowFs));
            ++m_coreEdges;
        }
        m_clock = clock;

        if (top.probe_lane_state != m_states) {
            for (int lane = 0; lane < NUM_LANES; ++lane) {
                unsigned state = laneState(top.probe_lane_state, lane);
                if (state != laneState(m_states, lane))
                    std::fprintf(m_events, "%llu LANE %d %u\n", ns(nowFs), lane, state);
            }
        }
        if (top.probe_group_rst_n != m_groupResetN) {
            for (int group = 0; group < NUM_GROUPS; ++group) {
                unsigned now = (top.probe_group_rst_n >> group) & 1;
                if (now != ((m_groupResetN >> group) & 1u))
                    std::fprintf(m_events, "%llu GROUP %d reset %u\n", ns(nowFs), group, now ^ 1u);
            }
        }
        if (top.probe_core_rst_n != m_coreResetN)
            std::fprintf(m_trace, "%llu CORE reset %u\n", ns(nowFs), top.probe_core_rst_n ^ 1u);
        if (top.probe_host_rst_n != m_hostResetN)
            std::fprintf(m_trace, "%llu HOST reset %u\n", ns(nowFs), top.probe_host_rst_n ^ 1u);

        remember(top);
    }

    uint64_t alignedLines() const { return m_alignedLines; }
    uint64_t coreEdges() const { return m_coreEdges; }

  private:
    static unsigned laneState(uint64_t packed, int lane) {
        return static_cast<unsigned>((packed >> (3 * lane)) & 7);
    }

    void remember(const Vtb_top& top) {
        m_valid = top.probe_aligned_valid;
        if (m_valid) {
            m_genAddr = top.probe_aligned_gen_addr;
            m_inSync = top.probe_aligned_in_sync;
            std::memcpy(m_words.data(), top.probe_aligned_word.data(), sizeof(uint32_t) * 18);
        }
        m_snapshot = top.probe_snapshot;
        m_clear = top.probe_counter_clear;
        m_states = top.probe_lane_state;
        m_groupResetN = top.probe_group_rst_n;
        m_coreResetN = top.probe_core_rst_n;
        m_hostResetN = top.probe_host_rst_n;
    }

    void writeAligned(uint64_t nowFs) {
        char line[16 * 10 + 64];
        int length = std::snprintf(line, sizeof line, "%llu %03x %04x", ns(nowFs), m_genAddr, m_inSync);
        for (int lane = 0; lane < NUM_LANES; ++lane)
            length += std::snprintf(line + length, sizeof line - length, " %09llx",
                                    static_cast<unsigned long long>(laneWord(m_words, lane)));
        line[length++] = '\n';
        std::fwrite(line, 1, static_cast<size_t>(length), m_aligned);
        ++m_alignedLines;
    }

    FILE* m_aligned;
    FILE* m_events;
    FILE* m_trace;

    bool m_clock = false;
    bool m_valid = false;
    unsigned m_genAddr = 0;
    unsigned m_inSync = 0;
    VlWide<18> m_words{};
    bool m_snapshot = false;
    bool m_clear = false;
    uint64_t m_states = 0;
    unsigned m_groupResetN = 0;
    unsigned m_coreResetN = 0;
    unsigned m_hostResetN = 0;

    uint64_t m_alignedLines = 0;
    uint64_t m_coreEdges = 0;
};

// ----------------------------------------------------------------------------
// Free-running clocks
// ----------------------------------------------------------------------------
struct PinClock {
    uint64_t halfPeriod;
    uint64_t nextTime;
    bool level = false;

    void advance() {
        level = !level;
        nextTime += halfPeriod;
    }
};

// Optional case.json list of [start_ns, end_ns] pairs
std::vector<TimeWindow> readWindows(const JsonValue& scenario, const std::string& key) {
    std::vector<TimeWindow> windows;
    if (!scenario.has(key)) return windows;
    for (const JsonValue& pair : scenario[key].items) {
        if (pair.size() != 2) throw std::runtime_error("case.json: " + key + " needs [start_ns, end_ns] pairs");
        int64_t start = pair[0].asInt();
        int64_t end = pair[1].asInt();
        if (start < 0 || end <= start)
            throw std::runtime_error("case.json: " + key + " needs [start_ns, end_ns] pairs");
        windows.push_back(TimeWindow{static_cast<uint64_t>(start) * FS_PER_NS, static_cast<uint64_t>(end) * FS_PER_NS});
    }
    return windows;
}
// Optional case.json list of {"start_ns", "end_ns", "high": [min, max], "low": [min, max]}
// or {"start_ns", "end_ns", "levels": "LHHLHHH"}, each with an optional "last_word_at" edge.
// A high run shorter than the bridge allows is accepted here, so that the monitor can be seen
// to reject it.
std::vector<TxePattern> readTxePatterns(const JsonValue& scenario) {
    std::vector<TxePattern> patterns;
    if (!scenario.has("txe_pattern")) return patterns;
    const char* rule = "case.json: txe_pattern needs start_ns < end_ns and runs of 1 <= min <= max edges";
    const char* levelRule = "case.json: txe_pattern levels must be 1 to 1000 of H and L";
    for (const JsonValue& entry : scenario["txe_pattern"].items) {
        int64_t start = entry["start_ns"].asInt();
        int64_t end = entry["end_ns"].asInt();
        if (start < 0 || end <= start) throw std::runtime_error(rule);
        int64_t runs[4] = {0, 0, 0, 0};
        std::string levels;
        if (entry.has("levels")) {
            levels = entry["levels"].asString();
            if (levels.empty() || levels.size() > 1000 || entry.has("high") || entry.has("low") ||
                levels.find_first_not_of("HL") != std::string::npos)
                throw std::runtime_error(levelRule);
        } else {
            const JsonValue& high = entry["high"];
            const JsonValue& low = entry["low"];
            if (high.size() != 2 || low.size() != 2) throw std::runtime_error(rule);
            for (int i = 0; i < 2; ++i) {
                runs[i] = high[i].asInt();
                runs[2 + i] = low[i].asInt();
            }
            if (runs[0] < 1 || runs[1] < runs[0] || runs[2] < 1 || runs[3] < runs[2] || runs[1] > 1000000 ||
                runs[3] > 1000000)
                throw std::runtime_error(rule);
        }
        if (!patterns.empty() && static_cast<uint64_t>(start) * FS_PER_NS < patterns.back().window.end_fs)
            throw std::runtime_error("case.json: txe_pattern windows must be in order and apart");
        patterns.push_back(TxePattern{{static_cast<uint64_t>(start) * FS_PER_NS, static_cast<uint64_t>(end) * FS_PER_NS},
                                      static_cast<uint32_t>(runs[0]), static_cast<uint32_t>(runs[1]),
                                      static_cast<uint32_t>(runs[2]), static_cast<uint32_t>(runs[3])});
        patterns.back().levels = levels;
        if (entry.has("last_word_at")) {
            int64_t edge = entry["last_word_at"].asInt();
            int64_t period = levels.empty() ? runs[1] + runs[3] : static_cast<int64_t>(levels.size());
            if (edge < 0 || edge >= period)
                throw std::runtime_error("case.json: txe_pattern last_word_at must be an edge of one period");
            patterns.back().last_word_at = static_cast<int32_t>(edge);
        }
    }
    return patterns;
}

// ----------------------------------------------------------------------------
// Trigger and resync pins
// ----------------------------------------------------------------------------
class PulsePin {
  public:
    static constexpr uint64_t NEVER = ~uint64_t(0);

    PulsePin(const JsonValue& scenario, const char* key) {
        if (!scenario.has(key)) return;
        uint64_t previousEnd = 0;
        for (const JsonValue& pulse : scenario[key].items) {
            if (pulse.size() != 2) throw std::runtime_error(std::string("case.json: ") + key + " needs [start_ns, width_ns] pairs");
            int64_t start = pulse[0].asInt();
            int64_t width = pulse[1].asInt();
            if (start <= 0 || width <= 0 || static_cast<uint64_t>(start) * FS_PER_NS <= previousEnd)
                throw std::runtime_error(std::string("case.json: ") + key + " must be positive, in order and apart");
            uint64_t startFs = static_cast<uint64_t>(start) * FS_PER_NS;
            previousEnd = startFs + static_cast<uint64_t>(width) * FS_PER_NS;
            m_edges.push_back(startFs);
            m_edges.push_back(previousEnd);
        }
    }

    uint64_t nextTime() const { return m_next < m_edges.size() ? m_edges[m_next] : NEVER; }

    // Returns the pin level after every edge due at nowFs.
    bool fire(uint64_t nowFs) {
        while (m_next < m_edges.size() && m_edges[m_next] == nowFs) ++m_next;
        return m_next % 2 == 1;
    }

  private:
    std::vector<uint64_t> m_edges;
    size_t m_next = 0;
};
SdramPins sdramPins(const Vtb_top& top) {
    SdramPins pins;
    pins.clk = top.sdram_clk;
    pins.cke = top.sdram_cke;
    pins.cs_n = top.sdram_cs_n;
    pins.ras_n = top.sdram_ras_n;
    pins.cas_n = top.sdram_cas_n;
    pins.we_n = top.sdram_we_n;
    pins.dqm = top.sdram_dqm;
    pins.ba = top.sdram_ba;
    pins.a = top.sdram_a;
    pins.dq_out = top.sdram_dq__out;
    pins.dq_en = top.sdram_dq__en;
    pins.rst_n = top.probe_sdram_rst_n;
    return pins;
}

SdramSettings sdramSettings(const JsonValue& scenario, uint64_t seed) {
    SdramSettings settings;
    settings.seed = seed;
    SdramTiming& timing = settings.timing;
    timing.outputDelay = static_cast<uint64_t>(scenario.intOr("sdram_output_delay_ps", 4'500)) * SDRAM_PS;
    timing.clockFlight = static_cast<uint64_t>(scenario.intOr("sdram_clock_flight_ps", 500)) * SDRAM_PS;
    timing.dataFlight = static_cast<uint64_t>(scenario.intOr("sdram_data_flight_ps", 500)) * SDRAM_PS;
    settings.expectedMode = static_cast<int>(scenario.intOr("sdram_expect_mode", settings.expectedMode));
    settings.window = static_cast<uint64_t>(scenario.intOr("sdram_window_us", 100)) * SDRAM_US;
    return settings;
}

DevicePins devicePins(const Vtb_top& top) {
    return DevicePins{top.usb_rd_n != 0, top.usb_wr_n != 0, top.usb_oe_n != 0,
                      top.usb_data__out,  top.usb_data__en, top.usb_be__out,
                      top.usb_be__en};
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
int run(const Options& options) {
    const std::string& dir = options.caseDir;
    JsonValue scenario = JsonValue::parse(readFile(dir + "/case.json"));

    uint64_t seed = static_cast<uint64_t>(scenario["seed"].asInt());
    uint64_t endFs = static_cast<uint64_t>(scenario["sim_end_ns"].asInt()) * FS_PER_NS;
    uint64_t refPeriod = static_cast<uint64_t>(scenario["ref_clk_period_fs"].asInt());
    uint64_t usbPeriod = static_cast<uint64_t>(scenario["usb_clk_period_fs"].asInt());
    if (refPeriod < 2 || usbPeriod < 2) throw std::runtime_error("case.json: clock period too short");

    // lane bit streams, cut to the length the model gives
    std::vector<std::vector<uint8_t>> lanes(NUM_LANES);
    for (int lane = 0; lane < NUM_LANES; ++lane) {
        char name[32];
        std::snprintf(name, sizeof name, "/lane_%02d.bits", lane);
        std::string bits = readFile(dir + name);
        size_t bytes = bits.size();
        if (scenario.has("lane_bits"))
            bytes = std::min(bytes, static_cast<size_t>(scenario["lane_bits"][lane].asInt() / 8));
        lanes[lane].assign(bits.begin(), bits.begin() + static_cast<std::ptrdiff_t>(bytes));
    }

    // group drivers
    const JsonValue& groups = scenario["groups"];
    if (groups.size() != NUM_GROUPS) throw std::runtime_error("case.json: groups must list 4 entries");
    std::vector<GroupDriver> drivers;
    for (int group = 0; group < NUM_GROUPS; ++group) {
        const JsonValue& entry = groups[group];
        std::vector<ClockGap> gaps;
        if (entry.has("gaps")) {
            for (const JsonValue& gap : entry["gaps"].items) {
                const std::string& kind = gap["kind"].asString();
                if (kind != "drop" && kind != "pause")
                    throw std::runtime_error("case.json: gap kind must be drop or pause");
                gaps.push_back(ClockGap{static_cast<uint64_t>(gap["start_fs"].asInt()),
                                        static_cast<uint64_t>(gap["length_fs"].asInt()), kind == "drop"});
            }
        }
        int64_t ui = entry["ui_fs"].asInt();
        int64_t phase = entry["phase_fs"].asInt();
        if (ui < 2 || phase < 0) throw std::runtime_error("case.json: bad ui_fs or phase_fs");
        std::vector<const std::vector<uint8_t>*> owned;
        for (int lane = 0; lane < 4; ++lane) owned.push_back(&lanes[4 * group + lane]);
        drivers.emplace_back(group, static_cast<uint64_t>(ui), static_cast<uint64_t>(phase), gaps, owned);
    }

    // host
    HostSettings settings;
    settings.stall_per_mille = static_cast<uint32_t>(scenario.intOr("host_stall_per_mille", settings.stall_per_mille));
    settings.stall_max_cycles = static_cast<uint32_t>(scenario.intOr("host_stall_max_cycles", settings.stall_max_cycles));
    settings.response_timeout_fs =
        static_cast<uint64_t>(scenario.intOr("host_timeout_ns", settings.response_timeout_fs / FS_PER_NS)) * FS_PER_NS;
    settings.hammer_timeout_fs =
        static_cast<uint64_t>(scenario.intOr("hammer_timeout_ns", settings.hammer_timeout_fs / FS_PER_NS)) * FS_PER_NS;
    settings.hammer_window = static_cast<size_t>(scenario.intOr("hammer_window", static_cast<int64_t>(settings.hammer_window)));
    if (settings.hammer_window == 0) throw std::runtime_error("case.json: hammer_window must be at least 1");
    if (settings.stall_max_cycles == 0) throw std::runtime_error("case.json: host_stall_max_cycles must be at least 1");
    settings.rxf_stalls = readWindows(scenario, "rxf_stall");
    settings.txe_stalls = readWindows(scenario, "txe_stall");
    settings.txe_patterns = readTxePatterns(scenario);

    // PLL lock forced low, as level changes of PLL 0 and PLL 1 in time order
    struct LockChange {
        uint64_t time_fs;
        int pll;
        bool low;
        bool operator<(const LockChange& other) const {
            return std::tie(time_fs, pll, low) < std::tie(other.time_fs, other.pll, other.low);
        }
    };
    std::vector<LockChange> lockChanges;
    for (int pll = 0; pll < 2; ++pll)
        for (const TimeWindow& window : readWindows(scenario, pll ? "pll1_lock_low" : "pll_lock_low")) {
            lockChanges.push_back({window.start_fs, pll, true});
            lockChanges.push_back({window.end_fs, pll, false});
        }
    std::sort(lockChanges.begin(), lockChanges.end());
    size_t nextLockChange = 0;

    std::vector<HostCommand> commands = loadHostCommands(dir + "/host.txt");
    FILE* hostLog = openLog(dir + "/host.log");
    FILE* alignedLog = openLog(dir + "/aligned.log");
    FILE* eventsLog = openLog(dir + "/events.log");
    FILE* traceLog = openLog(dir + "/trace.log");
    HostModel host(std::move(commands), hostLog, traceLog, seed, settings);
    ProbeLog probes(alignedLog, eventsLog, traceLog);
    FILE* bridgeLog = openLog(dir + "/bridge.log");
    BridgeMonitor bridgeMonitor(bridgeLog);
    FILE* sdramLog = openLog(dir + "/sdram.log");
    SdramModel sdram(sdramLog, sdramSettings(scenario, seed));

    // record path
    FILE* recordsLog = openLog(dir + "/records.log");
    FILE* traceProbeLog = openLog(dir + "/trace_probe.log");
    FILE* rawLog = openLog(dir + "/raw.log");
    host.setRecordLog(recordsLog);
    RecordProbe recordProbe(traceProbeLog, rawLog);
    PulsePin trigPin(scenario, "trig_pulses");
    PulsePin resyncPin(scenario, "resync_pulses");

    // model
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
    context->fatalOnError(false);
    std::vector<const char*> plusArgs{"Vtb_top"};
    for (const std::string& arg : options.plusArgs) plusArgs.push_back(arg.c_str());
    context->commandArgs(static_cast<int>(plusArgs.size()), plusArgs.data());
    auto top = std::make_unique<Vtb_top>(context.get());

    PinClock refClock{refPeriod / 2, static_cast<uint64_t>(scenario.intOr("ref_clk_phase_fs", 0))};
    PinClock usbClock{usbPeriod / 2, static_cast<uint64_t>(scenario.intOr("usb_clk_phase_fs", 3'300'000))};

    uint32_t dataPins = 0;
    uint8_t clockPins = 0;
    BridgePins bridge;
    top->ref_clk_25 = 0;
    top->usb_clk = 0;
    top->grp_clk_p = 0;
    top->grp_data_p = 0;
    top->usb_rxf_n = 1;
    top->usb_txe_n = 1;
    top->usb_data = 0xFFFF;
    top->usb_be = 3;
    top->trig_in = 0;
    top->resync_in = 0;
    top->pll_lock_low = 0;
    top->pll1_lock_low = 0;
    top->sdram_dq = sdram.dq();

#ifdef TB_TRACE
    std::unique_ptr<VerilatedFstC> wave;
    if (!options.wavePath.empty()) {
        context->traceEverOn(true);
        wave = std::make_unique<VerilatedFstC>();
        top->trace(wave.get(), 99);
        wave->open(options.wavePath.c_str());
    }
#else
    if (!options.wavePath.empty()) throw std::runtime_error("--fst needs a build with TB_TRACE=1");
#endif

    context->time(0);
    top->eval();
    probes.first(*top);
    recordProbe.first(*top);
    sdram.afterEval(0, sdramPins(*top));
    bool hostResetN = top->probe_host_rst_n;
    bool sdramResetN = top->probe_sdram_rst_n;

    // event loop
    auto wallStart = std::chrono::steady_clock::now();
    uint64_t evals = 1;
    uint64_t now = 0;
    int status = EXIT_DONE;
    while (true) {
        uint64_t next = std::min(refClock.nextTime, usbClock.nextTime);
        for (const GroupDriver& driver : drivers) next = std::min(next, driver.nextTime());
        if (top->eventsPending()) next = std::min(next, top->nextTimeSlot());
        if (nextLockChange < lockChanges.size()) next = std::min(next, lockChanges[nextLockChange].time_fs);
        next = std::min({next, trigPin.nextTime(), resyncPin.nextTime()});
        next = std::min(next, sdram.nextTime());
        if (next > endFs) break;
        now = next;
        context->time(now);

        for (GroupDriver& driver : drivers)
            while (driver.nextTime() == now) driver.fire(dataPins, clockPins);
        top->grp_data_p = dataPins;
        top->grp_clk_p = clockPins;

        while (nextLockChange < lockChanges.size() && lockChanges[nextLockChange].time_fs == now) {
            const LockChange& change = lockChanges[nextLockChange++];
            if (change.pll)
                top->pll1_lock_low = change.low;
            else
                top->pll_lock_low = change.low;
        }
        if (trigPin.nextTime() == now) top->trig_in = trigPin.fire(now);
        if (resyncPin.nextTime() == now) top->resync_in = resyncPin.fire(now);
        if (sdram.nextTime() == now) {
            sdram.fire(now);
            top->sdram_dq = sdram.dq();
        }

        if (refClock.nextTime == now) {
            refClock.advance();
            top->ref_clk_25 = refClock.level;
        }

        if (usbClock.nextTime == now) {
            usbClock.advance();
            if (usbClock.level) {
                bridgeMonitor.risingEdge(now, host.txeDriven(), devicePins(*top), host.chunkOpen());
                host.risingEdge(now, devicePins(*top));
            } else {
                host.fallingEdge(now, devicePins(*top), bridge);
                top->usb_rxf_n = bridge.rxf_n;
                top->usb_txe_n = bridge.txe_n;
                top->usb_data = bridge.data;
                top->usb_be = bridge.be;
            }
            top->usb_clk = usbClock.level;
        }

        top->eval();
        ++evals;
#ifdef TB_TRACE
        if (wave && now >= options.waveStartFs) wave->dump(now);
#endif
        probes.afterEval(now, *top);
        sdram.afterEval(now, sdramPins(*top));
        top->sdram_dq = sdram.dq();
        if (hostResetN && !top->probe_host_rst_n) host.hostReset(now);
        hostResetN = top->probe_host_rst_n;
        recordProbe.afterEval(now, *top);
        if (sdramResetN && !top->probe_sdram_rst_n) host.recordReset(now, "sdram_reset");
        sdramResetN = top->probe_sdram_rst_n;

        if (context->gotFinish() || context->gotError()) {
            std::fprintf(stderr, "harness: design stopped the simulation at %llu ns\n", ns(now));
            status = EXIT_DESIGN_STOPPED;
            break;
        }
    }

    // wrap up
    if (status == EXIT_DONE) now = endFs;
    host.finish(now);
    bridgeMonitor.finish(now);
    recordProbe.finish(now);
    sdram.finish(now);
    top->final();
    // A monitor whose failure comes too close to the end to stop the run reports it in
    // its final block
    if (status == EXIT_DONE && context->gotError()) {
        std::fprintf(stderr, "harness: design reported an error at the end of the simulation\n");
        status = EXIT_DESIGN_STOPPED;
    }
#ifdef TB_TRACE
    if (wave) wave->close();
#endif
#ifdef TB_COVERAGE
    context->coveragep()->write(dir + "/coverage.dat");
#endif
    std::fclose(hostLog);
    std::fclose(alignedLog);
    std::fclose(eventsLog);
    std::fclose(traceLog);
    std::fclose(recordsLog);
    std::fclose(traceProbeLog);
    std::fclose(rawLog);
    std::fclose(sdramLog);
    std::fclose(bridgeLog);

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wallStart).count();
    double simulatedUs = static_cast<double>(now) / 1e9;
    std::fprintf(stderr,
                 "harness: %.1f us simulated in %.1f s (%.2f us/s), %llu evals, %llu core edges, "
                 "%llu aligned words, %llu words to device, %llu from device\n",
                 simulatedUs, wall, wall > 0 ? simulatedUs / wall : 0.0, static_cast<unsigned long long>(evals),
                 static_cast<unsigned long long>(probes.coreEdges()),
                 static_cast<unsigned long long>(probes.alignedLines()),
                 static_cast<unsigned long long>(host.wordsToDevice()),
                 static_cast<unsigned long long>(host.wordsFromDevice()));
    std::fprintf(stderr, "harness: %llu records received, %llu trigger probes, %llu raw entries\n",
                 static_cast<unsigned long long>(host.recordsReceived()),
                 static_cast<unsigned long long>(recordProbe.triggers()),
                 static_cast<unsigned long long>(recordProbe.rawLines()));

    FILE* speed = openLog(dir + "/harness.txt");
    std::fprintf(speed, "simulated_us %.3f\nwall_s %.3f\nevals %llu\n", simulatedUs, wall,
                 static_cast<unsigned long long>(evals));
    std::fclose(speed);

    // stimulus faults
    for (const GroupDriver& driver : drivers) {
        if (driver.firstStarvedFs() != GroupDriver::NEVER) {
            std::fprintf(stderr, "harness: group %d ran out of lane bits at %llu ns\n", driver.group(),
                         ns(driver.firstStarvedFs()));
            if (status == EXIT_DONE) status = EXIT_RUN_FAULT;
        }
    }
    if (host.busErrors() != 0 || host.packetErrors() != 0) {
        std::fprintf(stderr, "harness: %llu bus rule and %llu packet errors from the device\n",
                     static_cast<unsigned long long>(host.busErrors()),
                     static_cast<unsigned long long>(host.packetErrors()));
        if (status == EXIT_DONE) status = EXIT_RUN_FAULT;
    }
    std::fprintf(stderr, "harness: bridge: %s\n", bridgeMonitor.summary().c_str());
    if (bridgeMonitor.violations() != 0) {
        std::fprintf(stderr, "harness: bridge monitor: usb_txe_n was raised %llu times for fewer than %u edges\n",
                     static_cast<unsigned long long>(bridgeMonitor.violations()), TXE_MIN_HIGH_EDGES);
        if (status == EXIT_DONE) status = EXIT_RUN_FAULT;
    }
    if (sdram.violations() != 0) {
        std::fprintf(stderr, "harness: %llu SDRAM protocol or timing violations, first: %s\n",
                     static_cast<unsigned long long>(sdram.violations()), sdram.firstViolation().c_str());
        if (status == EXIT_DONE) status = EXIT_RUN_FAULT;
    }
    return status;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "-h" || arg == "--help") {
            usage();
            return EXIT_DONE;
        } else if (arg == "--fst" && i + 1 < argc) {
            options.wavePath = argv[++i];
        } else if (arg == "--fst-start" && i + 1 < argc) {
            char* end = nullptr;
            options.waveStartFs = std::strtoull(argv[++i], &end, 10) * FS_PER_NS;
            if (*end != '\0') {
                usage();
                return EXIT_HARNESS;
            }
        } else if (!arg.empty() && arg[0] == '+') {
            options.plusArgs.push_back(arg);
        } else if (!arg.empty() && arg[0] == '-') {
            usage();
            return EXIT_HARNESS;
        } else if (options.caseDir.empty()) {
            options.caseDir = arg;
        } else {
            usage();
            return EXIT_HARNESS;
        }
    }
    if (options.caseDir.empty()) {
        usage();
        return EXIT_HARNESS;
    }

    try {
        return run(options);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "harness: %s\n", error.what());
        return EXIT_HARNESS;
    }
}
