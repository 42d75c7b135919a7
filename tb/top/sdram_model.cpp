// ============================================================================
// sdram_model.cpp : SDR SDRAM part model with timing checks
// ============================================================================

#include "sdram_model.h"

#include <algorithm>
#include <cstdarg>
#include <set>

namespace {

constexpr unsigned NUM_BANKS = 4;
constexpr unsigned ROW_MASK = 0x1FFF;
constexpr unsigned COLUMN_MASK = 0x1FF;
constexpr unsigned FULL_PAGE = 0;  // burst length of a full-page burst
constexpr uint16_t A10 = 1u << 10;

unsigned long long ns(uint64_t fs) { return static_cast<unsigned long long>(fs / SDRAM_NS); }

double nsReal(uint64_t fs) { return static_cast<double>(fs) / static_cast<double>(SDRAM_NS); }

uint32_t byteBits(unsigned bytes) {
    uint32_t bits = 0;
    for (unsigned byte = 0; byte < 4; ++byte)
        if (bytes & (1u << byte)) bits |= 0xFFu << (8 * byte);
    return bits;
}

uint64_t splitmix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
    char text[256];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

}  // namespace

SdramModel::SdramModel(FILE* log, SdramSettings settings)
    : m_log(log), m_settings(settings), m_timing(m_settings.timing), m_random(settings.seed ^ 0x5D12A3ull) {
    m_fillSeed = splitmix(settings.seed ^ 0xF111ull);
    m_dqValue = static_cast<uint32_t>(m_random());
}

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------
void SdramModel::afterEval(uint64_t nowFs, const SdramPins& pins) {
    if (!m_havePrevious) {
        m_havePrevious = true;
        m_previous = pins;
        m_previousCke = pins.cke;
        m_deviceDriveRaw = pins.dq_en;
        m_deviceDrive = pins.dq_en;
        m_init = pins.rst_n ? Init::Wait : Init::Reset;
        if (!pins.rst_n) {
            note(nowFs, "RESET 1");
            ++m_resets;
        }
        return;
    }

    if (pins.dq_en != m_deviceDriveRaw) {
        m_deviceDriveRaw = pins.dq_en;
        pushEvent(nowFs + m_timing.outputDelay, PinEvent{true, pins.dq_en, 0});
    }

    if (pins.clk && !m_previous.clk) {
        if (m_resetPending && nowFs > m_resetFs + m_periodFs + m_timing.tolerance) enterReset();
        risingEdge(nowFs, m_previous);
        if (m_resetPending) enterReset();
    }

    // The SDRAM keeps its rows and bursts through a device reset, but the
    // controller starts its power-up sequence again and the stored records
    // are dropped, so the content is forgotten and the wait starts anew.
    // The reset takes effect after the next clock edge if that edge comes
    // within a period, because the command it samples may have left the output
    // registers before the reset. An edge in the same evaluation as the reset
    // is taken as before it. Refresh and open rows go unchecked from the reset.
    if (m_previous.rst_n && !pins.rst_n) {
        note(nowFs, "RESET 1");
        ++m_resets;
        m_resetPending = true;
        m_resetFs = nowFs;
    } else if (!m_previous.rst_n && pins.rst_n) {
        if (m_resetPending) enterReset();
        note(nowFs, "RESET 0");
        m_init = Init::Wait;
        m_waitStartFs = nowFs;
        m_waitStartKnown = true;
    }

    m_previous = pins;
    applyDue(nowFs);
}

void SdramModel::enterReset() {
    m_resetPending = false;
    m_init = Init::Reset;
    m_waitStartKnown = false;
    m_memory.clear();
    m_debtReported = false;
}

uint64_t SdramModel::nextTime() const { return m_events.empty() ? NEVER : m_events.begin()->first; }

void SdramModel::fire(uint64_t nowFs) { applyDue(nowFs); }

void SdramModel::pushEvent(uint64_t timeFs, const PinEvent& event) { m_events.emplace(timeFs, event); }

void SdramModel::applyDue(uint64_t nowFs) {
    bool changed = false;
    while (!m_events.empty() && m_events.begin()->first <= nowFs) {
        const PinEvent& event = m_events.begin()->second;
        if (event.device) {
            m_deviceDrive = event.drive;
        } else {
            m_dqDrive = event.drive;
            m_dqValue = event.value;
        }
        m_events.erase(m_events.begin());
        changed = true;
    }
    if (changed) checkContention(nowFs);
}

void SdramModel::checkContention(uint64_t nowFs) {
    uint32_t both = m_dqDrive & m_deviceDrive;
    if (both && !m_contending)
        violation(nowFs, "contention",
                  format("device and SDRAM drive DQ together, bits %08x (SDRAM %08x, device %08x)", both,
                         m_dqDrive, m_deviceDrive));
    m_contending = both != 0;
}

// ----------------------------------------------------------------------------
// Clock edge
// ----------------------------------------------------------------------------
void SdramModel::risingEdge(uint64_t nowFs, const SdramPins& pins) {
    ++m_edges;
    if (m_edges > 1) m_periodFs = nowFs - m_lastEdgeFs;
    m_lastEdgeFs = nowFs;
    if (m_init == Init::Wait && !m_waitStartKnown) {
        m_waitStartFs = nowFs;
        m_waitStartKnown = true;
    }
    m_dqmHistory.push_back(pins.dqm);
    if (m_dqmHistory.size() > 4) m_dqmHistory.pop_front();

    // data beat on the bus at this edge
    m_beatThisEdge = false;
    if (m_pendingBeatEdge == m_edges) {
        m_beatThisEdge = true;
        if (m_pendingBeatDriven) {
            ++m_readBeats;
            ++m_windowRead;
        }
    }
    if (m_contending) ++m_contentionCycles;

    // decode
    Command command = Command::Nop;
    if (!pins.cs_n) {
        unsigned code = (pins.ras_n ? 4u : 0u) | (pins.cas_n ? 2u : 0u) | (pins.we_n ? 1u : 0u);
        static const Command table[8] = {Command::LoadMode, Command::Refresh, Command::Precharge, Command::Active,
                                         Command::Write,    Command::Read,    Command::Terminate, Command::Nop};
        command = table[code];
    }

    // clock enable
    bool ckeBefore = m_previousCke;
    m_previousCke = pins.cke;
    if (m_init == Init::Done && !m_resetPending && !pins.cke) {
        if (!m_ckeLowReported) violation(nowFs, "cke", "CKE low after initialisation");
        m_ckeLowReported = true;
    } else if (pins.cke) {
        m_ckeLowReported = false;
    }
    if (command != Command::Nop && (!pins.cke || !ckeBefore)) {
        violation(nowFs, "cke", format("command %s with CKE low at this or the previous edge",
                                       commandName(command)));
        command = Command::Nop;
    }

    // burst that ran its length ends before this edge's command
    if (m_burst.active && m_burst.length != FULL_PAGE && m_edges - m_burst.startEdge >= m_burst.length)
        endBurst(nowFs);

    autoPrecharges(nowFs);
    if (command != Command::Nop) execute(nowFs, command, pins);
    autoPrecharges(nowFs);
    columnAccess(nowFs, pins);
    scheduleOutput(nowFs);

    checkOpenBanks(nowFs);
    checkRefresh(nowFs);

    // statistics
    if (m_init == Init::Done) {
        ++m_cyclesInit;
        ++m_windowCycles;
        bool busy = m_beatThisEdge || command != Command::Nop || nowFs + m_timing.tolerance < m_busyUntil;
        if (busy) {
            ++m_busyCycles;
            ++m_windowBusy;
        }
        windowStatistics(nowFs, false);
    }
}

const char* SdramModel::commandName(Command command) {
    switch (command) {
    case Command::Nop: return "NOP";
    case Command::Active: return "ACTIVE";
    case Command::Read: return "READ";
    case Command::Write: return "WRITE";
    case Command::Precharge: return "PRECHARGE";
    case Command::Refresh: return "AUTO REFRESH";
    case Command::LoadMode: return "LOAD MODE REGISTER";
    case Command::Terminate: return "BURST TERMINATE";
    }
    return "?";
}

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------
void SdramModel::execute(uint64_t nowFs, Command command, const SdramPins& pins) {
    const char* name = commandName(command);

    // power-up and initialisation order
    if (m_init != Init::Done) {
        if (m_init == Init::Reset) {
            violation(nowFs, "power_up_wait", format("%s during the SDRAM domain reset", name));
        } else if (!m_waitStartKnown || !spaced("power_up", m_waitStartFs, nowFs, m_timing.powerUp)) {
            violation(nowFs, "power_up_wait",
                      format("%s %.1f us after the start of the power-up wait, %.1f us needed", name,
                             nsReal(nowFs - m_waitStartFs) / 1000.0, nsReal(m_timing.powerUp) / 1000.0));
        } else if (command == Command::Precharge && (pins.a & A10)) {
            m_init = Init::Precharged;
            m_initRefreshes = 0;
        } else if (command == Command::Refresh && m_init == Init::Precharged) {
            ++m_initRefreshes;
        } else if (command == Command::LoadMode && m_init == Init::Precharged &&
                   m_initRefreshes >= m_timing.refreshesAtInit) {
            m_initPending = true;
        } else if (command != Command::Precharge) {
            violation(nowFs, "init_order",
                      format("%s before initialisation is complete (%s, %u refreshes)", name,
                             m_init == Init::Precharged ? "all banks precharged" : "no PRECHARGE ALL yet",
                             m_initRefreshes));
        }
    }

    if (m_refreshSeen && !spaced("tRFC", m_refreshFs, nowFs, m_timing.tRFC))
        violation(nowFs, "tRFC",
                  format("%s %.1f ns after AUTO REFRESH, tRFC %.1f ns", name, nsReal(nowFs - m_refreshFs),
                         nsReal(m_timing.tRFC)));
    if (m_modeSeen) spaced("tMRD", 0, (m_edges - m_modeEdge) * m_periodFs, 0);
    if (m_modeSeen && m_edges < m_modeEdge + m_timing.tMRD)
        violation(nowFs, "tMRD",
                  format("%s %llu cycles after LOAD MODE REGISTER, tMRD %u cycles", name,
                         static_cast<unsigned long long>(m_edges - m_modeEdge), m_timing.tMRD));

    switch (command) {
    case Command::Active: activate(nowFs, pins); break;
    case Command::Read: column(nowFs, pins, false); break;
    case Command::Write: column(nowFs, pins, true); break;
    case Command::Precharge: precharge(nowFs, pins); break;
    case Command::Refresh: refresh(nowFs); break;
    case Command::LoadMode: loadMode(nowFs, pins); break;
    case Command::Terminate: terminate(nowFs); break;
    case Command::Nop: break;
    }

    if (m_initPending) {
        m_initPending = false;
        m_init = Init::Done;
        m_initDoneFs = nowFs;
        m_debt = 0.0;
        m_debtFs = nowFs;
        m_debtReported = false;
        m_windowStartFs = nowFs;
        note(nowFs, format("INIT mode %03x", pins.a));
    }
}

void SdramModel::activate(uint64_t nowFs, const SdramPins& pins) {
    unsigned bank = pins.ba & 3u;
    unsigned row = pins.a & ROW_MASK;
    Bank& state = m_banks[bank];

    if (state.open) {
        violation(nowFs, "bank_state",
                  format("ACTIVE to bank %u row %u while row %u is open%s", bank, row, state.row,
                         state.autoPrecharge ? " with its auto precharge pending" : ""));
    } else if (state.prechargeSeen && !spaced("tRP", state.prechargeFs, nowFs, m_timing.tRP)) {
        violation(nowFs, "tRP",
                  format("ACTIVE to bank %u %.1f ns after its precharge, tRP %.1f ns", bank,
                         nsReal(nowFs - state.prechargeFs), nsReal(m_timing.tRP)));
    }
    if (state.activeSeen && !spaced("tRC", state.activeFs, nowFs, m_timing.tRC))
        violation(nowFs, "tRC",
                  format("ACTIVE to bank %u %.1f ns after its last ACTIVE, tRC %.1f ns", bank,
                         nsReal(nowFs - state.activeFs), nsReal(m_timing.tRC)));
    if (m_lastActiveSeen && m_lastActiveBank != bank && !spaced("tRRD", m_lastActiveFs, nowFs, m_timing.tRRD))
        violation(nowFs, "tRRD",
                  format("ACTIVE to bank %u %.1f ns after ACTIVE to bank %u, tRRD %.1f ns", bank,
                         nsReal(nowFs - m_lastActiveFs), m_lastActiveBank, nsReal(m_timing.tRRD)));

    state.open = true;
    state.row = row;
    state.activeFs = nowFs;
    state.activeSeen = true;
    state.rasMaxReported = false;
    m_lastActiveFs = nowFs;
    m_lastActiveBank = bank;
    m_lastActiveSeen = true;
    ++m_rowsOpened;
    markBusy(nowFs + m_timing.tRCD);
}

void SdramModel::column(uint64_t nowFs, const SdramPins& pins, bool write) {
    const char* name = write ? "WRITE" : "READ";
    unsigned bank = pins.ba & 3u;
    unsigned start = pins.a & COLUMN_MASK;
    bool autoPrecharge = (pins.a & A10) != 0;
    Bank& state = m_banks[bank];

    if (!state.open) {
        violation(nowFs, "bank_state", format("%s to idle bank %u column %u", name, bank, start));
        return;
    }
    if (state.autoPrecharge) {
        violation(nowFs, "bank_state",
                  format("%s to bank %u during its burst with auto precharge", name, bank));
        return;
    }
    if (!spaced("tRCD", state.activeFs, nowFs, m_timing.tRCD))
        violation(nowFs, "tRCD",
                  format("%s to bank %u %.1f ns after ACTIVE, tRCD %.1f ns", name, bank,
                         nsReal(nowFs - state.activeFs), nsReal(m_timing.tRCD)));

    unsigned length = write && m_singleWrite ? 1u : m_burstLength;
    if (autoPrecharge && length == FULL_PAGE) {
        violation(nowFs, "burst", format("%s with auto precharge in full-page mode", name));
        autoPrecharge = false;
    }

    // A new burst cuts the one in progress. A write also takes the bus from
    // read beats still in the output pipeline.
    endBurst(nowFs);
    if (write) {
        while (!m_readQueue.empty() && m_readQueue.back().edge > m_edges) m_readQueue.pop_back();
    }

    m_burst.active = true;
    m_burst.write = write;
    m_burst.bank = bank;
    m_burst.row = state.row;
    m_burst.column = start;
    m_burst.length = length;
    m_burst.startEdge = m_edges;
    m_burst.autoPrecharge = autoPrecharge;
    if (autoPrecharge) {
        state.autoPrecharge = true;
        state.autoReady = false;
    }
    if (!write) markBusy(nowFs + m_casLatency * m_periodFs);
}

void SdramModel::precharge(uint64_t nowFs, const SdramPins& pins) {
    bool all = (pins.a & A10) != 0;
    for (unsigned bank = 0; bank < NUM_BANKS; ++bank) {
        if (!all && bank != (pins.ba & 3u)) continue;
        Bank& state = m_banks[bank];
        if (state.autoPrecharge) {
            violation(nowFs, "bank_state",
                      format("PRECHARGE to bank %u during its burst with auto precharge", bank));
            continue;
        }
        if (!state.open) continue;
        if (!spaced("tRAS", state.activeFs, nowFs, m_timing.tRAS))
            violation(nowFs, "tRAS",
                      format("PRECHARGE to bank %u %.1f ns after ACTIVE, tRAS %.1f ns", bank,
                             nsReal(nowFs - state.activeFs), nsReal(m_timing.tRAS)));
        if (state.writeSeen && state.lastWriteFs >= state.activeFs &&
            !spaced("tWR", state.lastWriteFs, nowFs, m_timing.tWR))
            violation(nowFs, "tWR",
                      format("PRECHARGE to bank %u %.1f ns after its last write beat, tWR %.1f ns", bank,
                             nsReal(nowFs - state.lastWriteFs), nsReal(m_timing.tWR)));
        if (m_burst.active && m_burst.bank == bank) endBurst(nowFs);
        closeBank(bank, nowFs);
    }
}

void SdramModel::refresh(uint64_t nowFs) {
    for (unsigned bank = 0; bank < NUM_BANKS; ++bank) {
        const Bank& state = m_banks[bank];
        if (state.open) {
            violation(nowFs, "bank_state", format("AUTO REFRESH with bank %u open", bank));
        } else if (state.prechargeSeen && !spaced("tRP", state.prechargeFs, nowFs, m_timing.tRP)) {
            violation(nowFs, "tRP",
                      format("AUTO REFRESH %.1f ns after the precharge of bank %u, tRP %.1f ns",
                             nsReal(nowFs - state.prechargeFs), bank, nsReal(m_timing.tRP)));
        }
    }
    m_refreshFs = nowFs;
    m_refreshSeen = true;
    markBusy(nowFs + m_timing.tRFC);
    if (m_init == Init::Done) {
        checkRefresh(nowFs);
        m_debt = std::max(m_debt - 1.0, -m_timing.refreshCreditMax);
        ++m_refreshes;
        ++m_windowRefreshes;
    }
}

void SdramModel::loadMode(uint64_t nowFs, const SdramPins& pins) {
    for (unsigned bank = 0; bank < NUM_BANKS; ++bank) {
        const Bank& state = m_banks[bank];
        if (state.open) {
            violation(nowFs, "bank_state", format("LOAD MODE REGISTER with bank %u open", bank));
        } else if (state.prechargeSeen && !spaced("tRP", state.prechargeFs, nowFs, m_timing.tRP)) {
            violation(nowFs, "tRP",
                      format("LOAD MODE REGISTER %.1f ns after the precharge of bank %u, tRP %.1f ns",
                             nsReal(nowFs - state.prechargeFs), bank, nsReal(m_timing.tRP)));
        }
    }

    unsigned value = pins.a;
    unsigned lengthCode = value & 7u;
    bool interleaved = (value >> 3) & 1u;
    unsigned latency = (value >> 4) & 7u;
    unsigned operating = (value >> 7) & 3u;
    bool single = (value >> 9) & 1u;
    unsigned reserved = (value >> 10) & 7u;

    std::string problem;
    unsigned length = 0;
    switch (lengthCode) {
    case 0: length = 1; break;
    case 1: length = 2; break;
    case 2: length = 4; break;
    case 3: length = 8; break;
    case 7: length = FULL_PAGE; break;
    default: problem = format("reserved burst length code %u", lengthCode); break;
    }
    if (length == FULL_PAGE && lengthCode == 7 && interleaved) problem = "interleaved full-page burst";
    if (latency != 2 && latency != 3) problem = format("unsupported CAS latency code %u", latency);
    if (operating != 0) problem = format("operating mode %u is not standard operation", operating);
    if (reserved != 0 || (pins.ba & 3u) != 0) problem = "reserved bits or bank address set";

    if (!problem.empty()) {
        violation(nowFs, "mode", format("mode register %03x: %s", value, problem.c_str()));
    } else {
        m_burstLength = length;
        m_interleaved = interleaved;
        m_casLatency = latency;
        m_singleWrite = single;
        if (m_settings.expectedMode >= 0 && value != static_cast<unsigned>(m_settings.expectedMode))
            violation(nowFs, "mode",
                      format("mode register %03x differs from the specification's %03x", value,
                             static_cast<unsigned>(m_settings.expectedMode)));
    }
    m_modeEdge = m_edges;
    m_modeSeen = true;
    markBusy(nowFs + m_timing.tMRD * m_periodFs);
}

void SdramModel::terminate(uint64_t nowFs) {
    if (!m_burst.active) return;
    if (m_burst.autoPrecharge) {
        violation(nowFs, "burst", format("BURST TERMINATE of a burst with auto precharge in bank %u", m_burst.bank));
    }
    endBurst(nowFs);
}

// ----------------------------------------------------------------------------
// Bursts and banks
// ----------------------------------------------------------------------------

// The internal precharge of a read with auto precharge starts at the edge
// where the burst ends or is cut. After a write it waits for tWR from the
// last beat, and in both cases for tRAS.
void SdramModel::endBurst(uint64_t nowFs) {
    if (!m_burst.active) return;
    m_burst.active = false;
    if (!m_burst.autoPrecharge) return;
    Bank& state = m_banks[m_burst.bank];
    state.autoReady = true;
    state.autoEarliestEdge = m_edges;
    state.autoEarliestFs = nowFs;
    if (m_burst.write && state.writeSeen && state.lastWriteFs >= state.activeFs)
        state.autoEarliestFs = std::max(nowFs, state.lastWriteFs + m_timing.tWR);
}

void SdramModel::closeBank(unsigned bank, uint64_t nowFs) {
    Bank& state = m_banks[bank];
    state.open = false;
    state.autoPrecharge = false;
    state.autoReady = false;
    state.prechargeFs = nowFs;
    state.prechargeSeen = true;
    markBusy(nowFs + m_timing.tRP);
}

void SdramModel::autoPrecharges(uint64_t nowFs) {
    for (unsigned bank = 0; bank < NUM_BANKS; ++bank) {
        const Bank& state = m_banks[bank];
        if (!state.open || !state.autoPrecharge || !state.autoReady) continue;
        if (m_edges < state.autoEarliestEdge || nowFs + m_timing.tolerance < state.autoEarliestFs) continue;
        if (!elapsed(state.activeFs, nowFs, m_timing.tRAS)) continue;
        closeBank(bank, nowFs);
    }
}

uint32_t SdramModel::burstAddress(const Burst& burst, unsigned beat) const {
    unsigned column = burst.column;
    if (burst.length == FULL_PAGE) {
        column = (burst.column + beat) & COLUMN_MASK;
    } else if (burst.length > 1) {
        unsigned span = burst.length - 1;
        unsigned offset = m_interleaved ? ((burst.column & span) ^ beat) : ((burst.column + beat) & span);
        column = (burst.column & ~span) | offset;
    }
    return (static_cast<uint32_t>(burst.bank) << 22) | (static_cast<uint32_t>(burst.row) << 9) | column;
}

void SdramModel::columnAccess(uint64_t nowFs, const SdramPins& pins) {
    if (!m_burst.active) return;
    unsigned beat = static_cast<unsigned>(m_edges - m_burst.startEdge);
    uint32_t address = burstAddress(m_burst, beat);

    if (!m_burst.write) {
        m_readQueue.push_back(ReadBeat{m_edges + m_casLatency, address});
        return;
    }

    m_beatThisEdge = true;
    uint32_t bits = byteBits(~pins.dqm & 0xFu);
    if (bits == 0) return;
    if ((pins.dq_en & bits) != bits && m_init != Init::Reset)
        violation(nowFs, "write_data",
                  format("write beat to bank %u column %u with DQ bits %08x not driven", m_burst.bank,
                         address & COLUMN_MASK, bits & ~pins.dq_en));
    auto found = m_memory.find(address);
    uint32_t word = found != m_memory.end() ? found->second : fillWord(address);
    m_memory[address] = (word & ~bits) | (pins.dq_out & bits);
    Bank& state = m_banks[m_burst.bank];
    state.lastWriteFs = nowFs;
    state.writeSeen = true;
    ++m_writeBeats;
    ++m_windowWrite;
}

// Output for the next edge: read DQM latency is two clocks, so the mask
// sampled one edge ago applies. The pin changes are placed at the board's
// delays after this edge's arrival at the SDRAM.
void SdramModel::scheduleOutput(uint64_t nowFs) {
    while (!m_readQueue.empty() && m_readQueue.front().edge <= m_edges) m_readQueue.pop_front();

    uint32_t nextDrive = 0;
    uint32_t nextValue = 0;
    if (!m_readQueue.empty() && m_readQueue.front().edge == m_edges + 1) {
        uint32_t address = m_readQueue.front().address;
        m_readQueue.pop_front();
        uint8_t mask = m_dqmHistory.size() >= 2 ? m_dqmHistory[m_dqmHistory.size() - 2] : 0xF;
        nextDrive = byteBits(~mask & 0xFu);
        nextValue = readWord(address);
        m_pendingBeatEdge = m_edges + 1;
        m_pendingBeatDriven = nextDrive != 0;
    }

    uint32_t oldDrive = m_outDrive;
    uint32_t oldValue = m_outValue;
    m_outDrive = nextDrive;
    m_outValue = nextValue;
    if (oldDrive == 0 && nextDrive == 0) return;

    uint64_t base = nowFs + m_timing.outputDelay + m_timing.clockFlight + m_timing.dataFlight;
    uint32_t garbage = static_cast<uint32_t>(m_random());
    std::set<uint64_t> offsets = {m_timing.tLZ, m_timing.tOH, m_timing.tAC, m_timing.tHZ};
    for (uint64_t offset : offsets) {
        uint32_t drive = (offset < m_timing.tHZ ? oldDrive : 0u) | (offset >= m_timing.tLZ ? nextDrive : 0u);
        uint32_t fresh = offset >= m_timing.tAC ? nextDrive : 0u;
        uint32_t held = offset < m_timing.tOH ? (oldDrive & ~fresh) : 0u;
        uint32_t value = (nextValue & fresh) | (oldValue & held) | (garbage & ~(fresh | held));
        pushEvent(base + offset, PinEvent{false, drive, value});
    }
}

// Same test as elapsed(), keeping the closest spacing seen for the totals
bool SdramModel::spaced(const char* name, uint64_t sinceFs, uint64_t nowFs, uint64_t need) {
    uint64_t gap = nowFs - sinceFs;
    auto found = m_closest.find(name);
    if (found == m_closest.end() || gap < found->second) m_closest[name] = gap;
    return elapsed(sinceFs, nowFs, need);
}

uint32_t SdramModel::readWord(uint32_t address) {
    auto found = m_memory.find(address);
    if (found != m_memory.end()) return found->second;
    ++m_unwrittenReads;
    return fillWord(address);
}

uint32_t SdramModel::fillWord(uint32_t address) const {
    return static_cast<uint32_t>(splitmix(m_fillSeed ^ address));
}

// ----------------------------------------------------------------------------
// Continuous checks
// ----------------------------------------------------------------------------
void SdramModel::checkOpenBanks(uint64_t nowFs) {
    if (m_init != Init::Done || m_resetPending) return;
    for (unsigned bank = 0; bank < NUM_BANKS; ++bank) {
        Bank& state = m_banks[bank];
        if (!state.open || state.rasMaxReported) continue;
        if (nowFs > state.activeFs + m_timing.tRASmax + m_timing.tolerance) {
            violation(nowFs, "tRAS_max",
                      format("bank %u row %u open for more than %.1f us", bank, state.row,
                             nsReal(m_timing.tRASmax) / 1000.0));
            state.rasMaxReported = true;
        }
    }
}

void SdramModel::checkRefresh(uint64_t nowFs) {
    if (m_init != Init::Done || m_resetPending) return;
    m_debt += static_cast<double>(nowFs - m_debtFs) / static_cast<double>(m_timing.tREFI);
    m_debtFs = nowFs;
    m_debtMax = std::max(m_debtMax, m_debt);
    if (m_debt > m_timing.refreshDebtMax + 1e-9) {
        if (!m_debtReported)
            violation(nowFs, "refresh",
                      format("refresh debt %.2f intervals of %.1f ns, at most %.0f allowed", m_debt,
                             nsReal(m_timing.tREFI), m_timing.refreshDebtMax));
        m_debtReported = true;
    } else {
        m_debtReported = false;
    }
}

// ----------------------------------------------------------------------------
// Log
// ----------------------------------------------------------------------------
void SdramModel::violation(uint64_t nowFs, const char* kind, const std::string& detail) {
    ++m_violationCount;
    uint64_t& count = m_kinds[kind];
    ++count;
    std::string text = format("%llu VIOLATION %s %s", ns(nowFs), kind, detail.c_str());
    if (m_firstViolation.empty()) m_firstViolation = text;
    if (count <= m_settings.logLimit) std::fprintf(m_log, "%s\n", text.c_str());
    if (count == m_settings.logLimit + 1)
        std::fprintf(m_log, "%llu VIOLATION %s further lines of this kind left out\n", ns(nowFs), kind);
}

void SdramModel::note(uint64_t nowFs, const std::string& text) {
    std::fprintf(m_log, "%llu %s\n", ns(nowFs), text.c_str());
}

void SdramModel::windowStatistics(uint64_t nowFs, bool force) {
    if (m_settings.window == 0 || m_init != Init::Done) return;
    if (!force && nowFs < m_windowStartFs + m_settings.window) return;
    if (m_windowCycles == 0) return;
    std::fprintf(m_log,
                 "%llu WINDOW start %llu cycles %llu busy %llu read_beats %llu write_beats %llu refreshes %llu\n",
                 ns(nowFs), ns(m_windowStartFs), static_cast<unsigned long long>(m_windowCycles),
                 static_cast<unsigned long long>(m_windowBusy), static_cast<unsigned long long>(m_windowRead),
                 static_cast<unsigned long long>(m_windowWrite),
                 static_cast<unsigned long long>(m_windowRefreshes));
    m_windowStartFs = nowFs;
    m_windowCycles = m_windowBusy = m_windowRead = m_windowWrite = m_windowRefreshes = 0;
}

void SdramModel::finish(uint64_t nowFs) {
    checkOpenBanks(nowFs);
    checkRefresh(nowFs);
    windowStatistics(nowFs, true);

    auto stat = [&](const char* name, unsigned long long value) {
        std::fprintf(m_log, "%llu STAT %s %llu\n", ns(nowFs), name, value);
    };
    stat("cycles", m_edges);
    stat("cycles_after_init", m_cyclesInit);
    stat("init_done_ns", m_init == Init::Done ? ns(m_initDoneFs) : 0);
    stat("read_beats", m_readBeats);
    stat("write_beats", m_writeBeats);
    stat("busy_cycles", m_busyCycles);
    std::fprintf(m_log, "%llu STAT busy_fraction %.4f\n", ns(nowFs),
                 m_cyclesInit ? static_cast<double>(m_busyCycles) / static_cast<double>(m_cyclesInit) : 0.0);
    stat("refreshes", m_refreshes);
    std::fprintf(m_log, "%llu STAT max_refresh_debt %.3f\n", ns(nowFs), m_debtMax);
    stat("rows_opened", m_rowsOpened);
    stat("unwritten_reads", m_unwrittenReads);
    stat("words_stored", m_memory.size());
    stat("contention_cycles", m_contentionCycles);
    stat("resets", m_resets);
    stat("violations", m_violationCount);
    for (const auto& closest : m_closest)
        std::fprintf(m_log, "%llu STAT closest %s %.3f\n", ns(nowFs), closest.first.c_str(), nsReal(closest.second));
    for (const auto& kind : m_kinds)
        std::fprintf(m_log, "%llu STAT violation %s %llu\n", ns(nowFs), kind.first.c_str(),
                     static_cast<unsigned long long>(kind.second));
    std::fflush(m_log);
}
