// ============================================================================
// record_probe.h : trace unit and handshake probe logging
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>

#include "Vtb_top.h"

class RecordProbe {
  public:
    RecordProbe(FILE* probe, FILE* raw) : m_probe(probe), m_raw(raw) {}

    void first(const Vtb_top& top);
    void afterEval(uint64_t nowFs, const Vtb_top& top);
    void finish(uint64_t nowFs);

    uint64_t triggers() const { return m_triggers; }
    uint64_t rawLines() const { return m_rawLines; }

  private:
    struct Sampled {
        bool coreClock = false;
        bool present = false;
        bool coreResetN = false;
        bool hostResetN = false;
        bool sdramResetN = false;
        bool run = false;
        unsigned state = 0;
        bool raw = false;
        bool busy = false;
        bool triggerEvent = false;
        uint32_t triggerNumber = 0;
        bool slotReserve = false;
        unsigned slotReserveCount = 0;
        unsigned slotsFree = 0;
        uint64_t cycles = 0;
        bool recordBuilt = false;
        bool resync = false;
        bool trigPin = false;
        bool resyncPin = false;
        unsigned tts = 0;
        bool outputValid = false;
        unsigned rawPop = 0;
        VlWide<18> rawWords{};
        unsigned skpFirstPop = 0;
        unsigned skpFirstInMask = 0;
    };

    static Sampled sample(const Vtb_top& top);
    void coreEdge(uint64_t nowFs);
    void changes(uint64_t nowFs, const Sampled& now);
    void rawEntry(uint64_t nowFs);
    void flushRaw();

    FILE* m_probe;
    FILE* m_raw;
    Sampled m_before;

    // Raw entries before the trigger are held back until the window is triggered.
    std::deque<std::string> m_pending;
    uint64_t m_dropped = 0;
    uint64_t m_triggers = 0;
    uint64_t m_rawLines = 0;
};
