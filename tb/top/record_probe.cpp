// ============================================================================
// record_probe.cpp : trace unit and handshake probe logging
// ============================================================================

#include "record_probe.h"

#include <cstring>

namespace {

constexpr uint64_t FS_PER_NS = 1'000'000;
constexpr int NUM_LANES = 16;

constexpr unsigned STATE_REFILL = 1;
constexpr unsigned STATE_ARMED = 2;
constexpr unsigned STATE_POST = 3;

// A raw window holds at most 2,048 entries, so older pending entries are never needed.
constexpr size_t PENDING_MAX = 4096;

unsigned long long ns(uint64_t fs) { return static_cast<unsigned long long>(fs / FS_PER_NS); }

uint64_t laneWord(const VlWide<18>& bus, int lane) {
    unsigned offset = 36u * static_cast<unsigned>(lane);
    unsigned index = offset / 32;
    unsigned shift = offset % 32;
    unsigned __int128 window = bus[index];
    window |= static_cast<unsigned __int128>(bus[index + 1]) << 32;
    if (index + 2 < 18) window |= static_cast<unsigned __int128>(bus[index + 2]) << 64;
    return static_cast<uint64_t>(window >> shift) & ((uint64_t(1) << 36) - 1);
}

const char* ttsText(unsigned code) {
    static char text[5];
    for (int bit = 0; bit < 4; ++bit) text[bit] = (code >> (3 - bit)) & 1 ? '1' : '0';
    text[4] = '\0';
    return text;
}

}  // namespace

RecordProbe::Sampled RecordProbe::sample(const Vtb_top& top) {
    Sampled value;
    value.coreClock = top.probe_core_clk;
    value.present = top.probe_trace_present;
    value.coreResetN = top.probe_core_rst_n;
    value.hostResetN = top.probe_host_rst_n;
    value.sdramResetN = top.probe_sdram_rst_n;
    value.run = top.probe_run;
    value.state = top.probe_trace_state;
    value.raw = top.probe_trace_raw;
    value.busy = top.probe_trace_busy;
    value.triggerEvent = top.probe_trigger_event;
    value.triggerNumber = top.probe_trigger_number;
    value.slotReserve = top.probe_slot_reserve;
    value.slotReserveCount = top.probe_slot_reserve_count;
    value.slotsFree = top.probe_slots_free;
    value.cycles = top.probe_cycles;
    value.recordBuilt = top.probe_record_built;
    value.resync = top.probe_resync_sync;
    value.trigPin = top.trig_in;
    value.resyncPin = top.resync_in;
    value.tts = top.tts;
    value.outputValid = top.probe_trace_valid;
    value.rawPop = top.probe_raw_pop;
    std::memcpy(value.rawWords.data(), top.probe_raw_word.data(), sizeof(uint32_t) * 18);
    value.skpFirstPop = top.probe_skp_first_pop;
    value.skpFirstInMask = top.probe_skp_first_in_mask;
    return value;
}

void RecordProbe::first(const Vtb_top& top) {
    m_before = sample(top);
    const Sampled& now = m_before;
    std::fprintf(m_probe, "0 PROBE trace %u\n", now.present ? 1u : 0u);
    std::fprintf(m_probe, "0 CORE reset %u\n", now.coreResetN ? 0u : 1u);
    std::fprintf(m_probe, "0 HOST reset %u\n", now.hostResetN ? 0u : 1u);
    std::fprintf(m_probe, "0 SDRAM reset %u\n", now.sdramResetN ? 0u : 1u);
    std::fprintf(m_probe, "0 RUN %u\n", now.run ? 1u : 0u);
    std::fprintf(m_probe, "0 TRACE %u %u %u\n", now.state, now.raw ? 1u : 0u, now.busy ? 1u : 0u);
    std::fprintf(m_probe, "0 SLOTS %u\n", now.slotsFree);
    std::fprintf(m_probe, "0 RESYNC %u\n", now.resync ? 1u : 0u);
    std::fprintf(m_probe, "0 PIN trig %u\n", now.trigPin ? 1u : 0u);
    std::fprintf(m_probe, "0 PIN resync %u\n", now.resyncPin ? 1u : 0u);
    std::fprintf(m_probe, "0 TTS %s\n", ttsText(now.tts));
}

// The values held before this eval are the ones the core clock edge sampled.
void RecordProbe::afterEval(uint64_t nowFs, const Vtb_top& top) {
    Sampled now = sample(top);
    if (now.coreClock && !m_before.coreClock) coreEdge(nowFs);
    changes(nowFs, now);
    m_before = now;
}

void RecordProbe::coreEdge(uint64_t nowFs) {
    const Sampled& edge = m_before;
    if (edge.triggerEvent || edge.slotReserve) {
        ++m_triggers;
        std::fprintf(m_probe, "%llu TRIG %u %u %u %u %llx\n", ns(nowFs), edge.triggerEvent ? 1u : 0u,
                     edge.slotReserve ? 1u : 0u, edge.slotReserveCount, edge.triggerNumber,
                     static_cast<unsigned long long>(edge.cycles));
    }
    if (edge.recordBuilt) std::fprintf(m_probe, "%llu BUILT\n", ns(nowFs));
    if (edge.skpFirstPop)
        std::fprintf(m_probe, "%llu SKPFIRST %04x %04x\n", ns(nowFs), edge.skpFirstPop & 0xFFFFu,
                     edge.skpFirstInMask & edge.skpFirstPop & 0xFFFFu);
    if (edge.present && edge.raw &&
        (edge.state == STATE_REFILL || edge.state == STATE_ARMED || edge.state == STATE_POST))
        rawEntry(nowFs);
    else if (!m_pending.empty()) {
        m_dropped += m_pending.size();
        m_pending.clear();
    }
}

void RecordProbe::changes(uint64_t nowFs, const Sampled& now) {
    const Sampled& old = m_before;
    if (now.coreResetN != old.coreResetN) std::fprintf(m_probe, "%llu CORE reset %u\n", ns(nowFs), now.coreResetN ? 0u : 1u);
    if (now.hostResetN != old.hostResetN) std::fprintf(m_probe, "%llu HOST reset %u\n", ns(nowFs), now.hostResetN ? 0u : 1u);
    if (now.sdramResetN != old.sdramResetN)
        std::fprintf(m_probe, "%llu SDRAM reset %u\n", ns(nowFs), now.sdramResetN ? 0u : 1u);
    if (now.run != old.run) std::fprintf(m_probe, "%llu RUN %u\n", ns(nowFs), now.run ? 1u : 0u);
    if (now.state != old.state || now.raw != old.raw || now.busy != old.busy)
        std::fprintf(m_probe, "%llu TRACE %u %u %u\n", ns(nowFs), now.state, now.raw ? 1u : 0u, now.busy ? 1u : 0u);
    if (now.slotsFree != old.slotsFree) std::fprintf(m_probe, "%llu SLOTS %u\n", ns(nowFs), now.slotsFree);
    if (now.resync != old.resync) std::fprintf(m_probe, "%llu RESYNC %u\n", ns(nowFs), now.resync ? 1u : 0u);
    if (now.trigPin != old.trigPin) std::fprintf(m_probe, "%llu PIN trig %u\n", ns(nowFs), now.trigPin ? 1u : 0u);
    if (now.resyncPin != old.resyncPin)
        std::fprintf(m_probe, "%llu PIN resync %u\n", ns(nowFs), now.resyncPin ? 1u : 0u);
    if (now.tts != old.tts) std::fprintf(m_probe, "%llu TTS %s\n", ns(nowFs), ttsText(now.tts));
}

void RecordProbe::rawEntry(uint64_t nowFs) {
    const Sampled& edge = m_before;
    char line[64 + 10 * NUM_LANES];
    int length = std::snprintf(line, sizeof line, "%llu %llx %u %04x", ns(nowFs),
                               static_cast<unsigned long long>(edge.cycles), edge.outputValid ? 1u : 0u,
                               edge.rawPop & 0xFFFFu);
    for (int lane = 0; lane < NUM_LANES; ++lane)
        length += std::snprintf(line + length, sizeof line - length, " %09llx",
                                static_cast<unsigned long long>(laneWord(edge.rawWords, lane)));
    line[length++] = '\n';

    if (edge.state == STATE_POST) {
        flushRaw();
        std::fwrite(line, 1, static_cast<size_t>(length), m_raw);
        ++m_rawLines;
        return;
    }
    m_pending.emplace_back(line, static_cast<size_t>(length));
    if (m_pending.size() > PENDING_MAX) {
        m_pending.pop_front();
        ++m_dropped;
    }
}

void RecordProbe::flushRaw() {
    if (m_pending.empty()) return;
    if (m_dropped) {
        std::fprintf(m_raw, "# %llu earlier entries not kept\n", static_cast<unsigned long long>(m_dropped));
        m_dropped = 0;
    }
    for (const std::string& line : m_pending) {
        std::fwrite(line.data(), 1, line.size(), m_raw);
        ++m_rawLines;
    }
    m_pending.clear();
}

// Entries of a window still waiting for its trigger belong to no record.
void RecordProbe::finish(uint64_t nowFs) {
    (void)nowFs;
    m_dropped += m_pending.size();
    m_pending.clear();
    if (m_dropped)
        std::fprintf(m_raw, "# %llu entries of an untriggered window not kept\n",
                     static_cast<unsigned long long>(m_dropped));
}
