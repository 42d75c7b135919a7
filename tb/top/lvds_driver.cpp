// ============================================================================
// lvds_driver.cpp : forwarded clock and data pins of one lane group
// ============================================================================

#include "lvds_driver.h"

#include <algorithm>

GroupDriver::GroupDriver(int group, uint64_t ui_fs, uint64_t phase_fs, std::vector<ClockGap> gaps,
                         std::vector<const std::vector<uint8_t>*> lanes)
    : m_group(group), m_ui(ui_fs), m_phase(phase_fs), m_lanes(std::move(lanes)) {
    for (const ClockGap& gap : gaps) (gap.drop ? m_drops : m_pauses).push_back(gap);
    auto byStart = [](const ClockGap& a, const ClockGap& b) { return a.start_fs < b.start_fs; };
    std::sort(m_pauses.begin(), m_pauses.end(), byStart);
    std::sort(m_drops.begin(), m_drops.end(), byStart);
    scheduleSlot();
}

// Board time stops during a pause, so every slot starting after it moves by the pause
// length. Callers pass board times in increasing order.
uint64_t GroupDriver::boardToReal(uint64_t boardFs) {
    while (m_pauseIndex < m_pauses.size() &&
           boardFs + m_pauseShift >= m_pauses[m_pauseIndex].start_fs) {
        m_pauseShift += m_pauses[m_pauseIndex].length_fs;
        ++m_pauseIndex;
    }
    return boardFs + m_pauseShift;
}

void GroupDriver::scheduleSlot() {
    uint64_t start;
    while (true) {
        start = boardToReal(m_phase + m_slot * m_ui);

        while (m_dropIndex < m_drops.size() &&
               m_drops[m_dropIndex].start_fs + m_drops[m_dropIndex].length_fs <= start)
            ++m_dropIndex;
        bool dropped = m_dropIndex < m_drops.size() && start >= m_drops[m_dropIndex].start_fs;
        if (!dropped) break;

        ++m_slot;
        ++m_slotsDropped;
    }

    m_edgeTime = start + m_ui / 2;
    m_edgePending = false;
    m_nextTime = start;
}

// Slot k carries lane bits 2k (pair 0) and 2k+1 (pair 1), both in byte k/4 of the file.
uint8_t GroupDriver::slotByte(uint64_t slot) {
    uint8_t pins = 0;
    uint64_t byteIndex = slot >> 2;
    unsigned shift = static_cast<unsigned>(slot & 3) * 2;
    for (size_t lane = 0; lane < m_lanes.size(); ++lane) {
        const std::vector<uint8_t>& bits = *m_lanes[lane];
        if (byteIndex >= bits.size()) {
            if (m_firstStarvedFs == NEVER) m_firstStarvedFs = m_nextTime;
            continue;
        }
        pins |= static_cast<uint8_t>(((bits[byteIndex] >> shift) & 3u) << (2 * lane));
    }
    return pins;
}

void GroupDriver::fire(uint32_t& dataPins, uint8_t& clockPins) {
    unsigned base = 8u * static_cast<unsigned>(m_group);

    // The front end delays each data change by its input delay taps, so data must
    // change at the slot start and never together with the clock edge.
    if (!m_edgePending) {
        dataPins = (dataPins & ~(0xFFu << base)) | (uint32_t(slotByte(m_slot)) << base);
        m_edgePending = true;
        m_nextTime = m_edgeTime;
        return;
    }

    uint8_t mask = static_cast<uint8_t>(1u << m_group);
    if ((m_slot & 1) == 0)
        clockPins |= mask;
    else
        clockPins &= static_cast<uint8_t>(~mask);

    ++m_slotsSent;
    ++m_slot;
    scheduleSlot();
}
