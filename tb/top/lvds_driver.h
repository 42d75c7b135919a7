// ============================================================================
// lvds_driver.h : forwarded clock and data pins of one lane group
// ============================================================================

#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

struct ClockGap {
    uint64_t start_fs;
    uint64_t length_fs;
    bool drop;  // drop removes slots, pause freezes the board
};

class GroupDriver {
  public:
    static constexpr uint64_t NEVER = ~uint64_t(0);

    // Every group owns four consecutive lanes and eight consecutive pairs.
    GroupDriver(int group, uint64_t ui_fs, uint64_t phase_fs, std::vector<ClockGap> gaps,
                std::vector<const std::vector<uint8_t>*> lanes);

    uint64_t nextTime() const { return m_nextTime; }

    // Applies the event due at nextTime() to the pin images and schedules the next one.
    void fire(uint32_t& dataPins, uint8_t& clockPins);

    uint64_t slotsSent() const { return m_slotsSent; }
    uint64_t slotsDropped() const { return m_slotsDropped; }
    uint64_t firstStarvedFs() const { return m_firstStarvedFs; }
    int group() const { return m_group; }

  private:
    uint64_t boardToReal(uint64_t boardFs);
    void scheduleSlot();
    uint8_t slotByte(uint64_t slot);

    int m_group;
    uint64_t m_ui;
    uint64_t m_phase;
    std::vector<ClockGap> m_pauses;
    std::vector<ClockGap> m_drops;
    std::vector<const std::vector<uint8_t>*> m_lanes;

    size_t m_pauseIndex = 0;
    uint64_t m_pauseShift = 0;
    size_t m_dropIndex = 0;

    uint64_t m_slot = 0;
    bool m_edgePending = false;
    uint64_t m_edgeTime = 0;
    uint64_t m_nextTime = NEVER;

    uint64_t m_slotsSent = 0;
    uint64_t m_slotsDropped = 0;
    uint64_t m_firstStarvedFs = NEVER;
};
