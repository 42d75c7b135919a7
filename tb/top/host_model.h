// ============================================================================
// host_model.h : USB FIFO bridge chip and host command player
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <string>
#include <vector>

struct HostCommand {
    int line = 0;
    std::string op;
    std::vector<uint64_t> args;
    std::string label;
};

std::vector<HostCommand> loadHostCommands(const std::string& path);

struct DevicePins {
    bool rd_n, wr_n, oe_n;
    uint16_t data_out, data_en;
    uint8_t be_out, be_en;
};

// A word waiting at the bridge. Raw words belong to no request.
struct BridgeWord {
    uint16_t data;
    uint8_t be;
    bool request;
};

struct BridgePins {
    bool rxf_n = true;
    bool txe_n = true;
    uint16_t data = 0xFFFF;
    uint8_t be = 3;
};

// [start_fs, end_fs) of a forced condition
struct TimeWindow {
    uint64_t start_fs;
    uint64_t end_fs;
};

bool inWindow(const std::vector<TimeWindow>& windows, uint64_t nowFs);

// The assumed bridge holds usb_txe_n high for at least this many edges once it raises it.
constexpr uint32_t TXE_MIN_HIGH_EDGES = 2;

// usb_txe_n high and low runs, in edges, drawn within [min, max] while the window is open,
// or with levels set, those levels repeated edge by edge (H high, L low) in place of the runs.
// With last_word_at set, the runs wait inside the window for the first header of a record's
// last chunk that the bridge takes. They then start so that the chunk's last data word, sent
// at one word per edge, would meet edge last_word_at of the pattern, where edge 0 is the first
// high edge, or the first of the levels.
struct TxePattern {
    TimeWindow window;
    uint32_t high_min;
    uint32_t high_max;
    uint32_t low_min;
    uint32_t low_max;
    int32_t last_word_at = -1;
    std::string levels;
};

struct HostSettings {
    uint32_t stall_per_mille = 30;  // chance per cycle that a stall begins
    uint32_t stall_max_cycles = 8;
    uint64_t response_timeout_fs = 20'000'000'000;
    uint64_t hammer_timeout_fs = 8'000'000'000;
    size_t hammer_window = 2;  // requests open at once
    std::vector<TimeWindow> rxf_stalls;
    std::vector<TimeWindow> txe_stalls;
    std::vector<TxePattern> txe_patterns;
};

class HostModel {
  public:
    HostModel(std::vector<HostCommand> commands, FILE* log, FILE* trace, uint64_t seed, HostSettings settings);

    // Samples the device outputs as they were just before the rising usb_clk edge.
    void risingEdge(uint64_t nowFs, const DevicePins& device);

    // Runs the command player and returns the bridge outputs for the next cycle.
    void fallingEdge(uint64_t nowFs, const DevicePins& device, BridgePins& pins);

    // The device's host domain entered reset.
    void hostReset(uint64_t nowFs);

    // Logs whatever is still outstanding when the run ends.
    void finish(uint64_t nowFs);

    uint64_t busErrors() const { return m_busErrors; }
    uint64_t packetErrors() const { return m_packetErrors; }
    uint64_t wordsToDevice() const { return m_wordsToDevice; }
    uint64_t wordsFromDevice() const { return m_wordsFromDevice; }

    bool txeDriven() const { return m_txeDriven; }
    bool chunkOpen() const;

    // ------------------------------------------------------------------------
    // Record stream
    // ------------------------------------------------------------------------
    void setRecordLog(FILE* records) { m_records = records; }

    // The device's SDRAM domain entered reset, so the open record is lost.
    void recordReset(uint64_t nowFs, const char* reason);

    uint64_t recordsReceived() const { return m_recordsReceived; }
    uint64_t recordErrors() const { return m_recordErrors; }

  private:
    enum class Phase { Start, Waiting, Single, Hammer, Raw, Done };

    struct Request {
        int command = -1;
        std::string kind;
        uint16_t header = 0;
        uint16_t address = 0;
        std::vector<uint32_t> written;
        unsigned words = 0;
        unsigned wordsTaken = 0;
        uint64_t takenFs = 0;
    };

    void startCommand(uint64_t nowFs);
    void issue(const std::string& kind, unsigned op, uint16_t address, const std::vector<uint32_t>& data,
               unsigned readCount);
    void issueRaw(const HostCommand& command, bool answered);
    void checkTimeout(uint64_t nowFs);
    void receiveWord(uint64_t nowFs, uint16_t word);
    void packetDone(uint64_t nowFs);
    void retire(uint64_t nowFs, const std::string& outcome, const std::vector<uint32_t>* readData);
    void busError(uint64_t nowFs, const char* what);
    void logLine(uint64_t nowFs, int command, const std::string& text);
    void traceLine(uint64_t nowFs, const std::string& text);
    bool chance();
    bool txePattern(uint64_t nowFs, bool& level);
    void lastChunkTaken(uint64_t nowFs, uint16_t header);
    void recordChunk(uint64_t nowFs, const std::vector<uint16_t>& packet);
    void discardRecord(uint64_t nowFs, const char* reason);
    void recordFault(uint64_t nowFs, const std::string& what);

    std::vector<HostCommand> m_commands;
    FILE* m_log;
    FILE* m_trace;
    std::mt19937_64 m_random;
    HostSettings m_settings;

    size_t m_next = 0;
    int m_current = -1;
    Phase m_phase = Phase::Start;
    uint64_t m_waitUntilFs = 0;
    uint64_t m_hammerUntilFs = 0;
    uint16_t m_hammerAddress = 0;

    std::deque<Request> m_requests;  // issue order, oldest first
    uint64_t m_frontSinceFs = 0;
    std::deque<BridgeWord> m_toDevice;
    std::vector<uint16_t> m_packet;
    size_t m_packetLength = 0;

    uint32_t m_rxfStall = 0;
    uint32_t m_txeStall = 0;
    bool m_rxfDriven = true;
    bool m_txeDriven = true;
    bool m_oePrevious = true;

    std::mt19937_64 m_patternRandom;
    bool m_patternHigh = false;
    uint32_t m_patternLeft = 0;
    size_t m_levelAt = 0;  // next of the levels, 0 between periods
    int m_patternActive = -1;
    bool m_patternStarted = false;
    uint64_t m_edges = 0;
    int m_chunkWindow = -1;
    uint64_t m_chunkStartEdge = 0;

    uint64_t m_busErrors = 0;
    uint64_t m_packetErrors = 0;
    uint64_t m_wordsToDevice = 0;
    uint64_t m_wordsFromDevice = 0;

    // Record stream
    FILE* m_records = nullptr;
    bool m_recordOpen = false;
    bool m_skipChunk = false;
    std::vector<uint32_t> m_recordWords;
    uint64_t m_recordsReceived = 0;
    uint64_t m_recordErrors = 0;
};

// ----------------------------------------------------------------------------
// Bridge protocol monitor
// ----------------------------------------------------------------------------
class BridgeMonitor {
  public:
    explicit BridgeMonitor(FILE* log) : m_log(log) {}

    // The pins as the bridge sampled them at a rising usb_clk edge
    void risingEdge(uint64_t nowFs, bool txeN, const DevicePins& device, bool chunkOpen);

    void finish(uint64_t nowFs);

    uint64_t violations() const { return m_violations; }
    std::string summary() const;

  private:
    void highRunEnded(uint64_t nowFs);

    FILE* m_log;
    uint32_t m_highRun = 0;
    bool m_seenLow = false;
    uint64_t m_violations = 0;
    uint64_t m_taken = 0;
    uint64_t m_refused = 0;
    uint32_t m_lowRun = 0;
    uint64_t m_idleInChunk[3] = {};
    uint64_t m_highRuns[4] = {};  // 1, 2, 3 to 16, over 16 edges
    uint32_t m_longestHigh = 0;
};
