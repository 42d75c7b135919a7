// ============================================================================
// host_model.cpp : USB FIFO bridge chip and host command player
// ============================================================================

#include "host_model.h"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace {

constexpr uint64_t FS_PER_NS = 1'000'000;

// Words presented while usb_oe_n is low but the bridge has nothing to send.
constexpr uint16_t FLOATING_WORD = 0xDEAD;

// Record stream
constexpr unsigned OP_RECORD = 5;
constexpr uint16_t CHUNK_FIRST = 1u << 11;
constexpr uint16_t CHUNK_LAST = 1u << 10;
constexpr size_t RECORD_MAX_WORDS = 2 * 32768;
constexpr size_t DISCARD_WORDS_SHOWN = 12;

uint64_t parseHex(const std::string& token, int line) {
    std::string digits = token;
    if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X'))
        digits = digits.substr(2);
    size_t used = 0;
    uint64_t value = 0;
    try {
        value = std::stoull(digits, &used, 16);
    } catch (const std::exception&) {
        used = 0;
    }
    if (digits.empty() || used != digits.size())
        throw std::runtime_error("host.txt line " + std::to_string(line) + ": bad number '" + token + "'");
    return value;
}

std::string hex(uint64_t value, int digits) {
    char text[24];
    std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
    return text;
}

}  // namespace

bool inWindow(const std::vector<TimeWindow>& windows, uint64_t nowFs) {
    for (const TimeWindow& window : windows)
        if (nowFs >= window.start_fs && nowFs < window.end_fs) return true;
    return false;
}

// ----------------------------------------------------------------------------
// Command file
// ----------------------------------------------------------------------------
std::vector<HostCommand> loadHostCommands(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);

    std::vector<HostCommand> commands;
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        ++line;
        size_t comment = text.find('#');
        if (comment != std::string::npos) text.erase(comment);
        std::istringstream fields(text);
        HostCommand command;
        command.line = line;
        if (!(fields >> command.op)) continue;

        if (command.op == "mark") {
            std::getline(fields >> std::ws, command.label);
            if (command.label.empty())
                throw std::runtime_error("host.txt line " + std::to_string(line) + ": mark needs a label");
            commands.push_back(command);
            continue;
        }

        std::string token;
        while (fields >> token) command.args.push_back(parseHex(token, line));

        size_t count = command.args.size();
        bool ok = false;
        if (command.op == "wait" || command.op == "at")
            ok = count == 1;
        else if (command.op == "wr")
            ok = count == 2;
        else if (command.op == "wrfix")
            ok = count >= 3 && command.args[1] >= 1 && command.args[1] <= 4096 &&
                 count == 2 + command.args[1];
        else if (command.op == "rd")
            ok = (count == 1 || count == 2) && (count == 1 || (command.args[1] >= 1 && command.args[1] <= 4096));
        else if (command.op == "hammer_rd")
            ok = count == 2;
        else if (command.op == "raw")
            ok = count >= 2 && count % 2 == 0;
        else if (command.op == "raw_packet")
            ok = count >= 5 && count % 2 == 1 && command.args[1] <= 0xFFFF && command.args[2] == 3 &&
                 command.args[3] == command.args[0] && command.args[4] == 3;
        else if (command.op == "end")
            ok = count == 0;
        else
            throw std::runtime_error("host.txt line " + std::to_string(line) + ": unknown command '" +
                                     command.op + "'");
        if (!ok)
            throw std::runtime_error("host.txt line " + std::to_string(line) + ": bad arguments for '" +
                                     command.op + "'");
        if ((command.op == "wr" || command.op == "wrfix" || command.op == "rd" || command.op == "hammer_rd") &&
            command.args[0] > 0xFFFF)
            throw std::runtime_error("host.txt line " + std::to_string(line) + ": address past 16 bits");
        if (command.op == "raw" || command.op == "raw_packet")
            for (size_t i = command.args.size() % 2; i < command.args.size(); i += 2)
                if (command.args[i] > 0xFFFF || command.args[i + 1] > 3)
                    throw std::runtime_error("host.txt line " + std::to_string(line) +
                                             ": raw word past 16 bits or byte enable past 3");
        commands.push_back(command);
    }
    return commands;
}

// ----------------------------------------------------------------------------
// Bridge chip
// ----------------------------------------------------------------------------
HostModel::HostModel(std::vector<HostCommand> commands, FILE* log, FILE* trace, uint64_t seed,
                     HostSettings settings)
    : m_commands(std::move(commands)), m_log(log), m_trace(trace), m_random(seed ^ 0x5553424272696467ull),
      m_settings(settings), m_patternRandom(seed ^ 0x5458455061747465ull) {}

bool HostModel::chance() {
    return m_settings.stall_per_mille != 0 && (m_random() % 1000) < m_settings.stall_per_mille;
}

void HostModel::logLine(uint64_t nowFs, int command, const std::string& text) {
    std::fprintf(m_log, "%llu %d %s\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), command,
                 text.c_str());
}

void HostModel::traceLine(uint64_t nowFs, const std::string& text) {
    std::fprintf(m_trace, "%llu %s\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), text.c_str());
}

void HostModel::busError(uint64_t nowFs, const char* what) {
    ++m_busErrors;
    logLine(nowFs, m_current, std::string("bus_error ") + what);
    if (m_busErrors <= 10)
        std::fprintf(stderr, "harness: %llu ns: bus error: %s\n",
                     static_cast<unsigned long long>(nowFs / FS_PER_NS), what);
}

void HostModel::risingEdge(uint64_t nowFs, const DevicePins& device) {
    ++m_edges;
    if (m_patternStarted) {
        const TxePattern& pattern = m_settings.txe_patterns[static_cast<size_t>(m_patternActive)];
        if (!pattern.levels.empty())
            traceLine(nowFs, "PATTERN " + std::to_string(m_patternActive) + " " + pattern.levels);
        else
            traceLine(nowFs, "PATTERN " + std::to_string(m_patternActive) + " " + std::to_string(pattern.high_min) +
                                 " " + std::to_string(pattern.high_max) + " " + std::to_string(pattern.low_min) +
                                 " " + std::to_string(pattern.low_max));
        m_patternStarted = false;
    }

    // bus rules
    if (!device.oe_n && (device.data_en || device.be_en))
        busError(nowFs, "device drives usb_data while usb_oe_n is low");
    if (!device.rd_n && (device.oe_n || m_oePrevious))
        busError(nowFs, "usb_rd_n low without usb_oe_n low on the cycle before");
    if (!device.wr_n && !device.oe_n)
        busError(nowFs, "usb_wr_n low while usb_oe_n is low");

    // host to device
    if (!device.oe_n && !device.rd_n && !m_rxfDriven) {
        bool counted = m_toDevice.front().request;
        m_toDevice.pop_front();
        ++m_wordsToDevice;
        for (Request& request : m_requests) {
            if (!counted || request.wordsTaken == request.words) continue;
            if (++request.wordsTaken == request.words) {
                request.takenFs = nowFs;
                traceLine(nowFs, "TAKEN " + std::to_string(request.command) + " " + request.kind + " " +
                                     hex(request.address, 4));
            }
            break;
        }
    }

    // device to host
    if (!device.wr_n && !m_txeDriven) {
        if (device.data_en != 0xFFFF || device.be_en != 3)
            busError(nowFs, "device write while usb_data is not driven");
        else if (device.be_out != 3)
            busError(nowFs, "device write with a partial usb_be");
        ++m_wordsFromDevice;
        receiveWord(nowFs, device.data_out);
    }

    m_oePrevious = device.oe_n;
}

void HostModel::fallingEdge(uint64_t nowFs, const DevicePins& device, BridgePins& pins) {
    // command player
    while (true) {
        if (m_phase == Phase::Start) {
            if (m_next >= m_commands.size()) {
                m_phase = Phase::Done;
                break;
            }
            startCommand(nowFs);
            continue;
        }
        if (m_phase == Phase::Waiting && nowFs >= m_waitUntilFs) {
            m_phase = Phase::Start;
            continue;
        }
        if (m_phase == Phase::Single) {
            checkTimeout(nowFs);
            if (m_requests.empty()) {
                m_phase = Phase::Start;
                continue;
            }
        }
        if (m_phase == Phase::Raw && m_toDevice.empty()) {
            m_phase = Phase::Start;
            continue;
        }
        if (m_phase == Phase::Hammer) {
            checkTimeout(nowFs);
            // One request always waits at the bridge, so that one is taken as soon as the device can.
            if (nowFs < m_hammerUntilFs && m_toDevice.empty() && m_requests.size() < m_settings.hammer_window)
                issue("hammer_rd", 4, m_hammerAddress, {}, 1);
            if (nowFs >= m_hammerUntilFs && m_requests.empty()) {
                m_phase = Phase::Start;
                continue;
            }
        }
        break;
    }

    // stalls
    if (m_rxfStall)
        --m_rxfStall;
    else if (chance())
        m_rxfStall = 1 + static_cast<uint32_t>(m_random() % m_settings.stall_max_cycles);
    if (m_txeStall)
        --m_txeStall;
    else if (chance())
        m_txeStall = std::max(TXE_MIN_HIGH_EDGES, 1 + static_cast<uint32_t>(m_random() % m_settings.stall_max_cycles));

    // A pattern replaces the random usb_txe_n stalls while it runs.
    bool patternLevel = false;
    if (txePattern(nowFs, patternLevel)) m_txeStall = 0;

    m_rxfDriven = m_toDevice.empty() || m_rxfStall != 0 || inWindow(m_settings.rxf_stalls, nowFs);
    m_txeDriven = patternLevel || m_txeStall != 0 || inWindow(m_settings.txe_stalls, nowFs);
    pins.rxf_n = m_rxfDriven;
    pins.txe_n = m_txeDriven;

    // The bridge drives the bus whenever usb_oe_n is low, pull-ups hold it otherwise.
    if (!device.oe_n) {
        pins.data = m_rxfDriven ? FLOATING_WORD : m_toDevice.front().data;
        pins.be = m_rxfDriven ? 3 : m_toDevice.front().be;
    } else {
        pins.data = static_cast<uint16_t>((device.data_out & device.data_en) | ~device.data_en);
        pins.be = static_cast<uint8_t>(((device.be_out & device.be_en) | ~device.be_en) & 3);
    }
}

bool HostModel::chunkOpen() const { return !m_packet.empty() && (m_packet[0] >> 12) == OP_RECORD; }

// A run that has begun is finished after its window closes, so the window's end never cuts a
// high run short. Levels are finished to the end of their period for the same reason.
bool HostModel::txePattern(uint64_t nowFs, bool& level) {
    if (m_patternLeft == 0 && m_levelAt == 0) {
        const TxePattern* active = nullptr;
        int index = -1;
        for (size_t i = 0; i < m_settings.txe_patterns.size(); ++i) {
            const TxePattern& pattern = m_settings.txe_patterns[i];
            if (nowFs < pattern.window.start_fs || nowFs >= pattern.window.end_fs) continue;
            if (pattern.last_word_at >= 0 &&
                (m_chunkWindow != static_cast<int>(i) || m_edges + 1 < m_chunkStartEdge))
                continue;
            active = &pattern;
            index = static_cast<int>(i);
        }
        if (!active) {
            m_patternHigh = false;
            m_patternActive = -1;
            return false;
        }
        if (index != m_patternActive) {
            m_patternActive = index;
            m_patternStarted = true;
        }
        if (active->levels.empty()) {
            m_patternHigh = !m_patternHigh;
            uint32_t low = m_patternHigh ? active->high_min : active->low_min;
            uint32_t high = m_patternHigh ? active->high_max : active->low_max;
            m_patternLeft = low + static_cast<uint32_t>(m_patternRandom() % (high - low + 1));
        } else {
            m_patternHigh = false;
        }
    }

    // Levels of the period in progress
    const std::string& levels = m_settings.txe_patterns[static_cast<size_t>(m_patternActive)].levels;
    if (!levels.empty()) {
        level = levels[m_levelAt] == 'H';
        m_levelAt = (m_levelAt + 1) % levels.size();
        return true;
    }

    --m_patternLeft;
    level = m_patternHigh;
    return true;
}

// A host that resets the bridge side knows that every packet already in the device is gone.
// The rest of a half-sent request is withdrawn, so that the device never parses its tail as a header.
void HostModel::hostReset(uint64_t nowFs) {
    while (!m_requests.empty() && m_requests.front().wordsTaken != 0) {
        const Request& request = m_requests.front();
        for (unsigned left = request.words - request.wordsTaken; left != 0; --left) m_toDevice.pop_front();
        retire(nowFs, "lost", nullptr);
    }
    if (!m_packet.empty()) {
        std::string text = "PARTIAL";
        for (uint16_t word : m_packet) text += " " + hex(word, 4);
        traceLine(nowFs, text);
        m_packet.clear();
    }
    m_skipChunk = false;
    discardRecord(nowFs, "host_reset");
}

// ----------------------------------------------------------------------------
// Command player
// ----------------------------------------------------------------------------
void HostModel::startCommand(uint64_t nowFs) {
    const HostCommand& command = m_commands[m_next];
    m_current = static_cast<int>(m_next);
    ++m_next;

    if (command.op == "wait") {
        m_waitUntilFs = nowFs + command.args[0] * FS_PER_NS;
        m_phase = Phase::Waiting;
    } else if (command.op == "at") {
        m_waitUntilFs = command.args[0] * FS_PER_NS;
        m_phase = Phase::Waiting;
    } else if (command.op == "wr") {
        issue("wr", 1, static_cast<uint16_t>(command.args[0]), {static_cast<uint32_t>(command.args[1])}, 0);
        m_phase = Phase::Single;
    } else if (command.op == "wrfix") {
        std::vector<uint32_t> data;
        for (size_t i = 2; i < command.args.size(); ++i) data.push_back(static_cast<uint32_t>(command.args[i]));
        issue("wrfix", 1, static_cast<uint16_t>(command.args[0]), data, 0);
        m_phase = Phase::Single;
    } else if (command.op == "rd") {
        unsigned count = command.args.size() > 1 ? static_cast<unsigned>(command.args[1]) : 1;
        issue("rd", 3, static_cast<uint16_t>(command.args[0]), {}, count);
        m_phase = Phase::Single;
    } else if (command.op == "hammer_rd") {
        // The window counts from the previous command's outcome, the acknowledge of a
        // SOFT_RESET write, which the bridge may delay behind record chunks.
        m_hammerAddress = static_cast<uint16_t>(command.args[0]);
        m_hammerUntilFs = nowFs + command.args[1] * FS_PER_NS;
        m_phase = Phase::Hammer;
    } else if (command.op == "raw") {
        issueRaw(command, false);
        m_phase = Phase::Raw;
    } else if (command.op == "raw_packet") {
        issueRaw(command, true);
        m_phase = Phase::Single;
    } else if (command.op == "mark") {
        logLine(nowFs, m_current, "mark " + command.label);
        m_phase = Phase::Start;
    } else {
        logLine(nowFs, m_current, "end");
        m_phase = Phase::Done;
    }
}

void HostModel::issue(const std::string& kind, unsigned op, uint16_t address, const std::vector<uint32_t>& data,
                      unsigned readCount) {
    unsigned count = data.empty() ? readCount : static_cast<unsigned>(data.size());

    Request request;
    request.command = m_current;
    request.kind = kind;
    request.header = static_cast<uint16_t>((op << 12) | (count - 1));
    request.address = address;
    request.written = data;
    request.words = 2 + 2 * static_cast<unsigned>(data.size());

    m_toDevice.push_back({request.header, 3, true});
    m_toDevice.push_back({address, 3, true});
    for (uint32_t word : data) {
        m_toDevice.push_back({static_cast<uint16_t>(word & 0xFFFF), 3, true});
        m_toDevice.push_back({static_cast<uint16_t>(word >> 16), 3, true});
    }
    m_requests.push_back(request);
}

// Raw words reach the pins exactly as listed, partial byte enables included. An answered
// packet is matched by its first word and the address given, like any other request.
void HostModel::issueRaw(const HostCommand& command, bool answered) {
    size_t first = answered ? 1 : 0;
    for (size_t i = first; i < command.args.size(); i += 2)
        m_toDevice.push_back({static_cast<uint16_t>(command.args[i]), static_cast<uint8_t>(command.args[i + 1]),
                              answered});
    if (!answered) return;

    Request request;
    request.command = m_current;
    request.kind = command.op;
    request.header = static_cast<uint16_t>(command.args[1]);
    request.address = static_cast<uint16_t>(command.args[0]);
    request.words = static_cast<unsigned>((command.args.size() - 1) / 2);
    m_requests.push_back(request);
}

// The oldest request's clock starts when it was taken or when it became the oldest, whichever is later.
void HostModel::checkTimeout(uint64_t nowFs) {
    if (m_requests.empty()) return;
    const Request& request = m_requests.front();
    if (request.wordsTaken != request.words) return;

    uint64_t since = std::max(request.takenFs, m_frontSinceFs);
    uint64_t limit = request.kind == "hammer_rd" ? m_settings.hammer_timeout_fs : m_settings.response_timeout_fs;
    if (nowFs - since > limit) {
        m_packet.clear();
        retire(nowFs, "timeout", nullptr);
    }
}

void HostModel::receiveWord(uint64_t nowFs, uint16_t word) {
    if (m_packet.empty()) {
        unsigned op = word >> 12;
        unsigned count = (word & 0xFFFu) + 1;
        if (word == 0) return;
        if (op == 1 || op == 2)
            m_packetLength = 2;
        else if (op == 3 || op == 4)
            m_packetLength = 2 + 2 * count;
        else if (op == OP_RECORD) {
            m_packetLength = 1 + (count & 0x3FFu);
            if (word & CHUNK_LAST) lastChunkTaken(nowFs, word);
        } else {
            ++m_packetErrors;
            logLine(nowFs, m_current, "unexpected_word " + hex(word, 4));
            return;
        }
    }
    m_packet.push_back(word);
    if (m_packet.size() == m_packetLength) packetDone(nowFs);
}

// The first last-chunk header in a window that waits for one places that window's pattern
void HostModel::lastChunkTaken(uint64_t nowFs, uint16_t header) {
    for (size_t i = 0; i < m_settings.txe_patterns.size(); ++i) {
        const TxePattern& pattern = m_settings.txe_patterns[i];
        if (pattern.last_word_at < 0 || nowFs < pattern.window.start_fs || nowFs >= pattern.window.end_fs ||
            m_chunkWindow == static_cast<int>(i))
            continue;
        uint64_t words = (header & 0x3FFu) + 1;
        uint64_t lead = words > static_cast<uint64_t>(pattern.last_word_at) ? words - pattern.last_word_at : 1;
        m_chunkWindow = static_cast<int>(i);
        m_chunkStartEdge = m_edges + lead;
        traceLine(nowFs, "LAST_CHUNK " + std::to_string(i) + " " + hex(header, 4));
        break;
    }
}

void HostModel::packetDone(uint64_t nowFs) {
    std::vector<uint16_t> packet;
    packet.swap(m_packet);
    if ((packet[0] >> 12) == OP_RECORD) {
        recordChunk(nowFs, packet);
        return;
    }

    bool expected = !m_requests.empty() && m_requests.front().wordsTaken == m_requests.front().words &&
                    packet[0] == m_requests.front().header && packet[1] == m_requests.front().address;
    if (!expected) {
        std::string text = "unexpected";
        for (uint16_t word : packet) text += " " + hex(word, 4);
        ++m_packetErrors;
        logLine(nowFs, m_current, text);
        return;
    }

    std::vector<uint32_t> data;
    for (size_t i = 2; i + 1 < packet.size(); i += 2)
        data.push_back(uint32_t(packet[i]) | (uint32_t(packet[i + 1]) << 16));
    retire(nowFs, m_requests.front().kind, &data);
}

void HostModel::retire(uint64_t nowFs, const std::string& outcome, const std::vector<uint32_t>* readData) {
    const Request& request = m_requests.front();
    std::string text = outcome + " " + hex(request.address, 4);
    if (readData) {
        const std::vector<uint32_t>& shown = readData->empty() ? request.written : *readData;
        for (uint32_t word : shown) text += " " + hex(word, 8);
    }
    logLine(nowFs, request.command, text);
    m_requests.pop_front();
    m_frontSinceFs = nowFs;
}

void HostModel::finish(uint64_t nowFs) {
    while (!m_requests.empty()) {
        traceLine(nowFs, "OPEN " + std::to_string(m_requests.front().command) + " " + m_requests.front().kind +
                             (m_requests.front().wordsTaken == m_requests.front().words ? " taken" : " queued"));
        retire(nowFs, "timeout", nullptr);
    }
    if (!m_packet.empty()) {
        std::string text = "PARTIAL";
        for (uint16_t word : m_packet) text += " " + hex(word, 4);
        traceLine(nowFs, text);
    }
    size_t remaining = m_commands.size() - m_next;
    if (remaining != 0) traceLine(nowFs, "NOT_STARTED " + std::to_string(remaining));
    discardRecord(nowFs, "end");
}

// ----------------------------------------------------------------------------
// Record stream
// ----------------------------------------------------------------------------
void HostModel::recordFault(uint64_t nowFs, const std::string& what) {
    ++m_recordErrors;
    ++m_packetErrors;
    logLine(nowFs, m_current, "record_error " + what);
    if (m_records)
        std::fprintf(m_records, "%llu FAULT %s\n", static_cast<unsigned long long>(nowFs / FS_PER_NS),
                     what.c_str());
    if (m_recordErrors <= 10)
        std::fprintf(stderr, "harness: %llu ns: record stream: %s\n",
                     static_cast<unsigned long long>(nowFs / FS_PER_NS), what.c_str());
}

void HostModel::discardRecord(uint64_t nowFs, const char* reason) {
    if (!m_recordOpen) return;
    m_recordOpen = false;
    if (!m_records) return;
    std::fprintf(m_records, "%llu DISCARDED %s %zu", static_cast<unsigned long long>(nowFs / FS_PER_NS), reason,
                 m_recordWords.size());
    for (size_t i = 0; i < m_recordWords.size() && i < DISCARD_WORDS_SHOWN; ++i)
        std::fprintf(m_records, " %08x", m_recordWords[i]);
    std::fputc('\n', m_records);
    m_recordWords.clear();
}

// A chunk in progress when the SDRAM domain resets still arrives whole, so its words are dropped with
// the record instead of being parsed as a header.
void HostModel::recordReset(uint64_t nowFs, const char* reason) {
    if (!m_packet.empty() && (m_packet[0] >> 12) == OP_RECORD) m_skipChunk = true;
    discardRecord(nowFs, reason);
}

void HostModel::recordChunk(uint64_t nowFs, const std::vector<uint16_t>& packet) {
    uint16_t header = packet[0];
    size_t count = packet.size() - 1;
    if (m_skipChunk) {
        m_skipChunk = false;
        return;
    }

    // framing
    if (count % 2) {
        recordFault(nowFs, "chunk " + hex(header, 4) + " with an odd word count");
        discardRecord(nowFs, "fault");
        return;
    }
    if (header & CHUNK_FIRST) {
        discardRecord(nowFs, "first_chunk");
        m_recordOpen = true;
        m_recordWords.clear();
    } else if (!m_recordOpen) {
        recordFault(nowFs, "chunk " + hex(header, 4) + " without a first chunk");
        return;
    }
    for (size_t i = 1; i + 1 < packet.size(); i += 2)
        m_recordWords.push_back(uint32_t(packet[i]) | (uint32_t(packet[i + 1]) << 16));
    if (m_recordWords.size() > RECORD_MAX_WORDS) {
        recordFault(nowFs, "record longer than two slots");
        discardRecord(nowFs, "fault");
        return;
    }
    if (!(header & CHUNK_LAST)) return;

    // complete record
    ++m_recordsReceived;
    m_recordOpen = false;
    if (m_records) {
        std::string line = std::to_string(nowFs / FS_PER_NS) + " RECORD " + std::to_string(m_recordWords.size());
        line.reserve(line.size() + 9 * m_recordWords.size() + 1);
        for (uint32_t word : m_recordWords) line += " " + hex(word, 8);
        line += '\n';
        std::fwrite(line.data(), 1, line.size(), m_records);
    }
    m_recordWords.clear();
}

// ----------------------------------------------------------------------------
// Bridge protocol monitor
// ----------------------------------------------------------------------------
void BridgeMonitor::risingEdge(uint64_t nowFs, bool txeN, const DevicePins& device, bool chunkOpen) {
    // The bridge holds usb_txe_n high from power-up until it is first ready, and that run is not a stall.
    if (txeN) {
        ++m_highRun;
        m_lowRun = 0;
    } else {
        if (m_highRun != 0 && m_seenLow) highRunEnded(nowFs);
        m_highRun = 0;
        m_seenLow = true;
        ++m_lowRun;
    }

    // Idle edges inside a chunk while the device drives the bus, counted by their place after a stall.
    // Turnarounds, where the bus is not driven, are left out.
    if (device.wr_n) {
        bool driven = device.data_en == 0xFFFF && device.oe_n;
        if (!txeN && chunkOpen && driven) {
            unsigned place = std::min<uint32_t>(m_lowRun, 3) - 1;
            ++m_idleInChunk[place];
            std::fprintf(m_log, "%llu I %u\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), m_lowRun);
        }
        return;
    }
    if (txeN) {
        ++m_refused;
        std::fprintf(m_log, "%llu R %04x\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), device.data_out);
    } else {
        ++m_taken;
        std::fprintf(m_log, "%llu T %04x\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), device.data_out);
    }
}

void BridgeMonitor::highRunEnded(uint64_t nowFs) {
    uint32_t edges = m_highRun;
    m_highRun = 0;
    m_longestHigh = std::max(m_longestHigh, edges);
    ++m_highRuns[edges == 1 ? 0 : edges == 2 ? 1 : edges <= 16 ? 2 : 3];
    std::fprintf(m_log, "%llu H %u\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), edges);
    if (edges >= TXE_MIN_HIGH_EDGES) return;

    ++m_violations;
    std::fprintf(m_log, "%llu VIOLATION usb_txe_n high for %u edge\n", static_cast<unsigned long long>(nowFs / FS_PER_NS),
                 edges);
    if (m_violations <= 10)
        std::fprintf(stderr,
                     "harness: %llu ns: bridge monitor: usb_txe_n was high for %u edge before this one, "
                     "the bridge holds it high for at least %u\n",
                     static_cast<unsigned long long>(nowFs / FS_PER_NS), edges, TXE_MIN_HIGH_EDGES);
}

// A run still high at the end has not ended, so it is not judged.
void BridgeMonitor::finish(uint64_t nowFs) {
    std::fprintf(m_log, "%llu END %s\n", static_cast<unsigned long long>(nowFs / FS_PER_NS), summary().c_str());
}

std::string BridgeMonitor::summary() const {
    char text[400];
    std::snprintf(text, sizeof text,
                  "%llu words taken, %llu refused, usb_txe_n high runs of 1 edge %llu, 2 edges %llu, "
                  "3 to 16 edges %llu, over 16 edges %llu (longest %u), idle edges with usb_txe_n low inside a "
                  "record chunk with the bus driven %llu, %llu and %llu at the first, second and later low edges",
                  static_cast<unsigned long long>(m_taken), static_cast<unsigned long long>(m_refused),
                  static_cast<unsigned long long>(m_highRuns[0]), static_cast<unsigned long long>(m_highRuns[1]),
                  static_cast<unsigned long long>(m_highRuns[2]), static_cast<unsigned long long>(m_highRuns[3]),
                  m_longestHigh, static_cast<unsigned long long>(m_idleInChunk[0]),
                  static_cast<unsigned long long>(m_idleInChunk[1]), static_cast<unsigned long long>(m_idleInChunk[2]));
    return text;
}
