// ============================================================================
// sdram_model_test.cpp : command sequences against the SDRAM model
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "sdram_model.h"

namespace {

struct Script {
    std::string name;
    uint64_t period = 10 * SDRAM_NS;
    uint64_t capture = 5 * SDRAM_NS;  // device capture after its clock edge
    SdramSettings settings;
    std::vector<SdramPins> cycles;     // pins the device presents before each edge
    std::vector<uint64_t> edgeFs;      // rising edge times, edge k presents cycle k
    std::vector<uint32_t> expectedData;
    bool expectPass = true;
    std::string expectKind;
    std::string expectText;
};

uint64_t number(const std::string& text, int base, int line) {
    char* end = nullptr;
    unsigned long long value = std::strtoull(text.c_str(), &end, base);
    if (text.empty() || *end != '\0')
        throw std::runtime_error("line " + std::to_string(line) + ": bad number '" + text + "'");
    return value;
}

double real(const std::string& text, int line) {
    char* end = nullptr;
    double value = std::strtod(text.c_str(), &end);
    if (text.empty() || *end != '\0')
        throw std::runtime_error("line " + std::to_string(line) + ": bad number '" + text + "'");
    return value;
}

// ----------------------------------------------------------------------------
// Script compiler
// ----------------------------------------------------------------------------
class Compiler {
  public:
    explicit Compiler(Script& script) : m_script(script) { m_script.edgeFs = {0, m_script.period}; }

    void line(int number_, const std::vector<std::string>& words) {
        m_line = number_;
        const std::string& op = words[0];
        auto need = [&](size_t count) {
            if (words.size() < count) fail("'" + op + "' needs " + std::to_string(count - 1) + " arguments");
        };

        // settings, no cycle
        if (op == "expect") {
            need(2);
            m_script.expectPass = words[1] == "pass";
            if (!m_script.expectPass) {
                m_script.expectKind = words[1];
                for (size_t i = 2; i < words.size(); ++i)
                    m_script.expectText += (i > 2 ? " " : "") + words[i];
            }
        } else if (op == "period_ps") {
            need(2);
            if (!m_script.cycles.empty()) fail("period_ps must come before the first cycle");
            m_script.period = number(words[1], 10, m_line) * SDRAM_PS;
            m_script.edgeFs = {0, m_script.period};
        } else if (op == "clock_stop_us") {
            need(2);
            m_script.edgeFs.back() += static_cast<uint64_t>(real(words[1], m_line) * SDRAM_US);
        } else if (op == "mode_check") {
            need(2);
            m_script.settings.expectedMode = words[1] == "off" ? -1 : static_cast<int>(number(words[1], 16, m_line));
        } else if (op == "board_delays") {
            need(2);
            if (words[1] != "off") fail("board_delays takes only 'off'");
            m_script.settings.timing.outputDelay = 0;
            m_script.settings.timing.clockFlight = 0;
            m_script.settings.timing.dataFlight = 0;
            m_script.capture = 0;
        } else if (op == "capture_ps") {
            need(2);
            m_script.capture = number(words[1], 10, m_line) * SDRAM_PS;
        } else if (op == "cke") {
            need(2);
            m_cke = words[1] == "1";
        } else if (op == "reset") {
            need(2);
            m_resetN = words[1] == "0";
        } else if (op == "dqm") {
            need(2);
            m_dqm = static_cast<uint8_t>(number(words[1], 16, m_line));
        } else if (op == "drive") {
            need(2);
            m_driveValue = static_cast<uint32_t>(number(words[1], 16, m_line));
            m_driving = true;
        } else if (op == "release") {
            m_driving = false;
        } else if (op == "expect_data") {
            for (size_t i = 1; i < words.size(); ++i)
                m_script.expectedData.push_back(static_cast<uint32_t>(number(words[i], 16, m_line)));

        // cycles
        } else if (op == "nop") {
            unsigned count = words.size() > 1 ? static_cast<unsigned>(number(words[1], 10, m_line)) : 1;
            for (unsigned i = 0; i < count; ++i) emit(idle());
        } else if (op == "wait_us") {
            need(2);
            uint64_t until = time() + static_cast<uint64_t>(real(words[1], m_line) * SDRAM_US);
            while (time() < until) emit(idle());
        } else if (op == "until_us") {
            need(2);
            uint64_t until = static_cast<uint64_t>(real(words[1], m_line) * SDRAM_US);
            while (time() < until) emit(idle());
        } else if (op == "init") {
            unsigned mode = words.size() > 1 ? static_cast<unsigned>(number(words[1], 16, m_line)) : 0x033;
            const SdramTiming& timing = m_script.settings.timing;
            uint64_t until = timing.powerUp + 2 * m_script.period;
            while (time() < until) emit(idle());
            emit(command(0, 1, 0, 0, A10));
            idleFor(timing.tRP);
            for (unsigned i = 0; i < timing.refreshesAtInit; ++i) {
                emit(command(0, 0, 1, 0, 0));
                idleFor(timing.tRFC);
            }
            emit(command(0, 0, 0, 0, static_cast<uint16_t>(mode)));
            for (unsigned i = 1; i < timing.tMRD; ++i) emit(idle());
        } else if (op == "pall") {
            emit(command(0, 1, 0, 0, A10));
        } else if (op == "pre") {
            need(2);
            emit(command(0, 1, 0, bank(words[1]), 0));
        } else if (op == "ref") {
            emit(command(0, 0, 1, 0, 0));
        } else if (op == "lmr") {
            need(2);
            emit(command(0, 0, 0, 0, static_cast<uint16_t>(number(words[1], 16, m_line))));
        } else if (op == "act") {
            need(3);
            emit(command(0, 1, 1, bank(words[1]), static_cast<uint16_t>(number(words[2], 10, m_line))));
        } else if (op == "bst") {
            emit(command(1, 1, 0, 0, 0));
        } else if (op == "rd" || op == "rda") {
            need(3);
            uint16_t address = static_cast<uint16_t>(number(words[2], 10, m_line)) | (op == "rda" ? A10 : 0);
            emit(command(1, 0, 1, bank(words[1]), address));
        } else if (op == "data") {
            need(2);
            for (size_t i = 1; i < words.size(); ++i) {
                SdramPins pins = idle();
                pins.dq_out = static_cast<uint32_t>(number(words[i], 16, m_line));
                pins.dq_en = ~0u;
                emit(pins);
            }
        } else if (op == "wr" || op == "wra" || op == "wr_undriven") {
            need(4);
            uint16_t address = static_cast<uint16_t>(number(words[2], 10, m_line)) | (op == "wra" ? A10 : 0);
            for (size_t i = 3; i < words.size(); ++i) {
                SdramPins pins = i == 3 ? command(1, 0, 0, bank(words[1]), address) : idle();
                pins.dq_out = static_cast<uint32_t>(number(words[i], 16, m_line));
                pins.dq_en = op == "wr_undriven" ? 0u : ~0u;
                emit(pins);
            }
        } else {
            fail("unknown operation '" + op + "'");
        }
    }

  private:
    static constexpr uint16_t A10 = 1u << 10;

    [[noreturn]] void fail(const std::string& text) {
        throw std::runtime_error("line " + std::to_string(m_line) + ": " + text);
    }

    uint8_t bank(const std::string& text) {
        uint64_t value = number(text, 10, m_line);
        if (value > 3) fail("bank must be 0 to 3");
        return static_cast<uint8_t>(value);
    }

    // time of the edge that samples the next emitted cycle
    uint64_t time() const { return m_script.edgeFs.back(); }

    SdramPins idle() const {
        SdramPins pins;
        pins.cke = m_cke;
        pins.rst_n = m_resetN;
        pins.dqm = m_dqm;
        pins.cs_n = false;
        if (m_driving) {
            pins.dq_out = m_driveValue;
            pins.dq_en = ~0u;
        }
        return pins;
    }

    SdramPins command(int ras, int cas, int we, uint8_t bankNumber, uint16_t address) const {
        SdramPins pins = idle();
        pins.ras_n = ras;
        pins.cas_n = cas;
        pins.we_n = we;
        pins.ba = bankNumber;
        pins.a = address;
        return pins;
    }

    void emit(const SdramPins& pins) {
        m_script.cycles.push_back(pins);
        m_script.edgeFs.push_back(m_script.edgeFs.back() + m_script.period);
    }

    // NOPs after the last emitted command until `wait` has passed
    void idleFor(uint64_t wait) {
        uint64_t start = m_script.edgeFs[m_script.cycles.size()];
        while (time() < start + wait) emit(idle());
    }

    Script& m_script;
    int m_line = 0;
    bool m_cke = true;
    bool m_resetN = true;
    uint8_t m_dqm = 0;
    bool m_driving = false;
    uint32_t m_driveValue = 0;
};

Script load(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    Script script;
    script.name = path.substr(path.find_last_of('/') + 1);
    Compiler compiler(script);
    std::string text;
    int number_ = 0;
    while (std::getline(in, text)) {
        ++number_;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::istringstream split(text);
        std::vector<std::string> words;
        for (std::string word; split >> word;) words.push_back(word);
        if (!words.empty()) compiler.line(number_, words);
    }
    if (script.cycles.empty()) throw std::runtime_error(path + ": no cycles");
    return script;
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

// Same order as the pin-level harness: model events are applied before the
// evaluation at their time, and the model sees the pins after it. Device
// outputs change at the clock edge that launches them.
struct Outcome {
    uint64_t violations = 0;
    std::string first;
    std::vector<uint32_t> captured;
};

Outcome simulate(const Script& script, FILE* log) {
    SdramModel model(log, script.settings);
    Outcome outcome;
    SdramPins pins = script.cycles.front();
    pins.clk = false;
    pins.cs_n = true;
    model.afterEval(0, pins);

    auto advance = [&](uint64_t until) {
        while (model.nextTime() <= until) {
            uint64_t at = model.nextTime();
            model.fire(at);
            model.afterEval(at, pins);
        }
    };

    uint64_t period = script.period;
    size_t count = script.cycles.size();
    uint64_t rise = 0;
    for (size_t edge = 0; edge <= count + 8; ++edge) {
        rise = edge < script.edgeFs.size() ? script.edgeFs[edge] : rise + period;
        advance(rise);
        pins = edge < count ? script.cycles[edge] : script.cycles.back();
        if (edge >= count) {
            pins.ras_n = pins.cas_n = pins.we_n = true;
            pins.dq_en = 0;
        }
        pins.clk = true;
        model.afterEval(rise, pins);

        uint64_t capture = rise + script.capture;
        auto sample = [&] {
            advance(capture);
            if (model.dqDriven() == ~0u) outcome.captured.push_back(model.dq());
        };
        if (capture < rise + period / 2) sample();
        advance(rise + period / 2);
        pins.clk = false;
        model.afterEval(rise + period / 2, pins);
        if (capture >= rise + period / 2) sample();
    }
    model.finish(rise + period);
    outcome.violations = model.violations();
    outcome.first = model.firstViolation();
    return outcome;
}

bool judge(const Script& script, const Outcome& outcome) {
    std::string kind;
    if (!outcome.first.empty()) {
        std::istringstream split(outcome.first);
        std::string time, label;
        split >> time >> label >> kind;
    }

    bool ok = true;
    std::string detail;
    if (script.expectPass) {
        ok = outcome.violations == 0;
        detail = ok ? "no violation" : "unexpected " + outcome.first;
    } else if (outcome.violations == 0) {
        ok = false;
        detail = "no violation, expected " + script.expectKind;
    } else if (kind != script.expectKind ||
               (!script.expectText.empty() && outcome.first.find(script.expectText) == std::string::npos)) {
        ok = false;
        detail = "expected " + script.expectKind + " '" + script.expectText + "', got " + outcome.first;
    } else {
        detail = outcome.first;
    }

    if (ok && !script.expectedData.empty() && outcome.captured != script.expectedData) {
        ok = false;
        std::ostringstream text;
        text << "read data differs, captured";
        for (uint32_t word : outcome.captured) {
            char hex[12];
            std::snprintf(hex, sizeof hex, " %08x", word);
            text << hex;
        }
        detail = text.str();
    } else if (ok && !script.expectedData.empty()) {
        detail += ", " + std::to_string(outcome.captured.size()) + " read words as expected";
    }
    std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", script.name.c_str(), detail.c_str());
    return ok;
}

}  // namespace

int main(int argc, char** argv) {
    std::string logDir;
    std::vector<std::string> paths;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--log-dir" && i + 1 < argc) {
            logDir = argv[++i];
        } else if (!arg.empty() && arg[0] == '-') {
            std::fprintf(stderr, "usage: sdram_model_test [--log-dir DIR] CASE.txt...\n");
            return 2;
        } else {
            paths.push_back(arg);
        }
    }
    if (paths.empty()) {
        std::fprintf(stderr, "usage: sdram_model_test [--log-dir DIR] CASE.txt...\n");
        return 2;
    }

    int failed = 0;
    for (const std::string& path : paths) {
        try {
            Script script = load(path);
            std::string logPath = logDir.empty() ? "/dev/null" : logDir + "/" + script.name + ".log";
            FILE* log = std::fopen(logPath.c_str(), "w");
            if (!log) throw std::runtime_error("cannot write " + logPath);
            Outcome outcome = simulate(script, log);
            std::fclose(log);
            if (!judge(script, outcome)) ++failed;
        } catch (const std::exception& error) {
            std::printf("FAIL %s: %s\n", path.c_str(), error.what());
            ++failed;
        }
    }
    std::printf("sdram_model_test: %zu of %zu cases as expected\n", paths.size() - failed, paths.size());
    return failed == 0 ? 0 : 1;
}
