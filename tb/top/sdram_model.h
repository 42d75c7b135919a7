// ============================================================================
// sdram_model.h : SDR SDRAM part model with timing checks
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

constexpr uint64_t SDRAM_PS = 1'000;
constexpr uint64_t SDRAM_NS = 1'000'000;
constexpr uint64_t SDRAM_US = 1'000'000'000;

// Device outputs as the harness sees them after an evaluation
struct SdramPins {
    bool clk = false;
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    uint8_t dqm = 0xF;
    uint8_t ba = 0;
    uint16_t a = 0;
    uint32_t dq_out = 0;
    uint32_t dq_en = 0;
    bool rst_n = true;  // SDRAM clock domain reset of the device
};

// Datasheet figures of the assumed part and the board delays, in femtoseconds
struct SdramTiming {
    uint64_t tRCD = 15 * SDRAM_NS;
    uint64_t tRP = 15 * SDRAM_NS;
    uint64_t tRAS = 42 * SDRAM_NS;
    uint64_t tRASmax = 100 * SDRAM_US;
    uint64_t tRC = 60 * SDRAM_NS;
    uint64_t tRRD = 12 * SDRAM_NS;
    uint64_t tWR = 15 * SDRAM_NS;
    uint64_t tRFC = 70 * SDRAM_NS;
    unsigned tMRD = 2;  // cycles
    uint64_t tREFI = 7'812'500 * SDRAM_PS;
    uint64_t powerUp = 200 * SDRAM_US;
    uint64_t tAC = 5'400 * SDRAM_PS;
    uint64_t tOH = 2'500 * SDRAM_PS;
    uint64_t tLZ = 1'000 * SDRAM_PS;
    uint64_t tHZ = 5'400 * SDRAM_PS;
    unsigned refreshesAtInit = 8;
    double refreshDebtMax = 9.0;     // intervals
    double refreshCreditMax = 8.0;   // intervals issued in advance
    uint64_t tolerance = 10 * SDRAM_PS;

    uint64_t outputDelay = 4'500 * SDRAM_PS;  // device pad, clock and data alike
    uint64_t clockFlight = 500 * SDRAM_PS;
    uint64_t dataFlight = 500 * SDRAM_PS;
};

struct SdramSettings {
    SdramTiming timing;
    uint64_t seed = 1;
    int expectedMode = 0x033;           // -1 accepts any legal mode
    uint64_t window = 100 * SDRAM_US;   // statistics window, 0 for none
    unsigned logLimit = 20;             // violation lines per kind
};

class SdramModel {
  public:
    static constexpr uint64_t NEVER = ~uint64_t(0);

    SdramModel(FILE* log, SdramSettings settings);

    // Call after every evaluation with the pins it left.
    void afterEval(uint64_t nowFs, const SdramPins& pins);

    // Next change of the DQ pins or of the contention state, and its application
    uint64_t nextTime() const;
    void fire(uint64_t nowFs);

    // Value the device reads on DQ; bits the model does not drive float.
    uint32_t dq() const { return m_dqValue; }
    uint32_t dqDriven() const { return m_dqDrive; }

    // Writes the statistics; call once at the end of the run.
    void finish(uint64_t nowFs);

    uint64_t violations() const { return m_violationCount; }
    const std::string& firstViolation() const { return m_firstViolation; }
    bool initialised() const { return m_init == Init::Done; }

  private:
    enum class Command { Nop, Active, Read, Write, Precharge, Refresh, LoadMode, Terminate };
    enum class Init { Reset, Wait, Precharged, Done };

    struct Bank {
        bool open = false;
        unsigned row = 0;
        uint64_t activeFs = 0;
        bool activeSeen = false;
        uint64_t prechargeFs = 0;
        bool prechargeSeen = false;
        uint64_t lastWriteFs = 0;
        bool writeSeen = false;
        bool autoPrecharge = false;      // burst with auto precharge not yet closed
        uint64_t autoEarliestEdge = 0;   // internal precharge not before this edge
        uint64_t autoEarliestFs = 0;     // and not before this time
        bool autoReady = false;          // burst over, waiting for the earliest point
        bool rasMaxReported = false;
    };

    struct Burst {
        bool active = false;
        bool write = false;
        unsigned bank = 0;
        unsigned row = 0;
        unsigned column = 0;
        unsigned length = 0;   // 512 for a full page
        uint64_t startEdge = 0;
        bool autoPrecharge = false;
    };

    struct ReadBeat {
        uint64_t edge;      // edge at which the beat is valid
        uint32_t address;   // word address
    };

    struct PinEvent {
        bool device;        // device drive change reaching the pins
        uint32_t drive;
        uint32_t value;
    };

    static const char* commandName(Command command);
    void enterReset();
    void risingEdge(uint64_t nowFs, const SdramPins& pins);
    void execute(uint64_t nowFs, Command command, const SdramPins& pins);
    void activate(uint64_t nowFs, const SdramPins& pins);
    void column(uint64_t nowFs, const SdramPins& pins, bool write);
    void precharge(uint64_t nowFs, const SdramPins& pins);
    void refresh(uint64_t nowFs);
    void loadMode(uint64_t nowFs, const SdramPins& pins);
    void terminate(uint64_t nowFs);

    void endBurst(uint64_t nowFs);
    void closeBank(unsigned bank, uint64_t nowFs);
    void autoPrecharges(uint64_t nowFs);
    void columnAccess(uint64_t nowFs, const SdramPins& pins);
    void scheduleOutput(uint64_t nowFs);
    void checkOpenBanks(uint64_t nowFs);
    void checkRefresh(uint64_t nowFs);
    void windowStatistics(uint64_t nowFs, bool force);

    bool elapsed(uint64_t sinceFs, uint64_t nowFs, uint64_t need) const {
        return nowFs + m_timing.tolerance >= sinceFs + need;
    }
    uint32_t burstAddress(const Burst& burst, unsigned beat) const;
    bool spaced(const char* name, uint64_t sinceFs, uint64_t nowFs, uint64_t need);
    uint32_t readWord(uint32_t address);
    uint32_t fillWord(uint32_t address) const;
    void pushEvent(uint64_t timeFs, const PinEvent& event);
    void applyDue(uint64_t nowFs);
    void checkContention(uint64_t nowFs);
    void violation(uint64_t nowFs, const char* kind, const std::string& detail);
    void note(uint64_t nowFs, const std::string& text);
    void markBusy(uint64_t untilFs) {
        if (untilFs > m_busyUntil) m_busyUntil = untilFs;
    }

    FILE* m_log;
    SdramSettings m_settings;
    const SdramTiming& m_timing;
    std::mt19937_64 m_random;

    // pins
    SdramPins m_previous;
    bool m_havePrevious = false;
    bool m_previousCke = false;
    uint32_t m_dqValue = 0;
    uint32_t m_dqDrive = 0;
    uint32_t m_deviceDrive = 0;
    uint32_t m_deviceDriveRaw = 0;
    std::multimap<uint64_t, PinEvent> m_events;
    bool m_contending = false;

    // clock
    uint64_t m_edges = 0;
    uint64_t m_lastEdgeFs = 0;
    uint64_t m_periodFs = 10 * SDRAM_NS;

    // initialisation
    Init m_init = Init::Wait;
    uint64_t m_waitStartFs = 0;
    bool m_waitStartKnown = false;
    unsigned m_initRefreshes = 0;
    uint64_t m_initDoneFs = 0;
    bool m_ckeLowReported = false;
    bool m_initPending = false;
    bool m_resetPending = false;
    uint64_t m_resetFs = 0;

    // mode register
    unsigned m_casLatency = 3;
    unsigned m_burstLength = 8;
    bool m_interleaved = false;
    bool m_singleWrite = false;

    // banks and bursts
    std::array<Bank, 4> m_banks{};
    Burst m_burst;
    std::deque<ReadBeat> m_readQueue;
    std::deque<uint8_t> m_dqmHistory;   // DQM of the last edges, newest last
    uint32_t m_outDrive = 0;
    uint32_t m_outValue = 0;
    uint64_t m_pendingBeatEdge = 0;
    bool m_pendingBeatDriven = false;
    uint64_t m_refreshFs = 0;
    bool m_refreshSeen = false;
    uint64_t m_modeEdge = 0;
    bool m_modeSeen = false;
    uint64_t m_lastActiveFs = 0;
    unsigned m_lastActiveBank = 0;
    bool m_lastActiveSeen = false;

    // refresh debt in intervals
    double m_debt = 0.0;
    double m_debtMax = 0.0;
    uint64_t m_debtFs = 0;
    bool m_debtReported = false;

    // content
    std::unordered_map<uint32_t, uint32_t> m_memory;
    uint64_t m_fillSeed = 0;

    // statistics
    uint64_t m_busyUntil = 0;
    uint64_t m_cyclesInit = 0;
    uint64_t m_busyCycles = 0;
    uint64_t m_readBeats = 0;
    uint64_t m_writeBeats = 0;
    uint64_t m_refreshes = 0;
    uint64_t m_rowsOpened = 0;
    uint64_t m_unwrittenReads = 0;
    uint64_t m_contentionCycles = 0;
    uint64_t m_resets = 0;
    bool m_beatThisEdge = false;

    uint64_t m_windowStartFs = 0;
    uint64_t m_windowCycles = 0;
    uint64_t m_windowBusy = 0;
    uint64_t m_windowRead = 0;
    uint64_t m_windowWrite = 0;
    uint64_t m_windowRefreshes = 0;

    uint64_t m_violationCount = 0;
    std::string m_firstViolation;
    std::map<std::string, uint64_t> m_kinds;
    std::map<std::string, uint64_t> m_closest;   // shortest spacing seen per figure
};
