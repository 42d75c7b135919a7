// ============================================================================
// json_value.h : minimal JSON reader for scenario files
// ============================================================================

#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

class JsonValue {
  public:
    enum class Kind { Null, Bool, Number, String, Array, Object };

    Kind kind = Kind::Null;
    bool boolean = false;
    std::string text;  // number literal or string contents
    std::vector<JsonValue> items;
    std::map<std::string, JsonValue> members;

    static JsonValue parse(const std::string& source) {
        size_t pos = 0;
        JsonValue value = parseValue(source, pos);
        skipSpace(source, pos);
        if (pos != source.size()) fail(pos, "trailing characters");
        return value;
    }

    bool has(const std::string& key) const {
        return kind == Kind::Object && members.count(key) != 0;
    }

    const JsonValue& operator[](const std::string& key) const {
        if (kind != Kind::Object) throw std::runtime_error("not an object when reading '" + key + "'");
        auto found = members.find(key);
        if (found == members.end()) throw std::runtime_error("missing key '" + key + "'");
        return found->second;
    }

    const JsonValue& operator[](size_t index) const {
        if (kind != Kind::Array || index >= items.size())
            throw std::runtime_error("array index out of range");
        return items[index];
    }

    size_t size() const { return kind == Kind::Array ? items.size() : members.size(); }

    // Integers are read exactly from the literal, so femtosecond times keep every digit.
    int64_t asInt() const {
        if (kind != Kind::Number) throw std::runtime_error("expected a number");
        size_t used = 0;
        long long value = std::stoll(text, &used);
        if (used != text.size()) {
            double real = std::stod(text);
            if (real != static_cast<double>(static_cast<long long>(real)))
                throw std::runtime_error("expected an integer, got " + text);
            return static_cast<int64_t>(real);
        }
        return value;
    }

    double asDouble() const {
        if (kind != Kind::Number) throw std::runtime_error("expected a number");
        return std::stod(text);
    }

    const std::string& asString() const {
        if (kind != Kind::String) throw std::runtime_error("expected a string");
        return text;
    }

    int64_t intOr(const std::string& key, int64_t fallback) const {
        return has(key) ? (*this)[key].asInt() : fallback;
    }

    double doubleOr(const std::string& key, double fallback) const {
        return has(key) ? (*this)[key].asDouble() : fallback;
    }

  private:
    [[noreturn]] static void fail(size_t pos, const std::string& what) {
        throw std::runtime_error("JSON: " + what + " at offset " + std::to_string(pos));
    }

    static void skipSpace(const std::string& source, size_t& pos) {
        while (pos < source.size() &&
               (source[pos] == ' ' || source[pos] == '\t' || source[pos] == '\n' ||
                source[pos] == '\r'))
            ++pos;
    }

    static void expect(const std::string& source, size_t& pos, const char* word) {
        for (const char* c = word; *c; ++c, ++pos)
            if (pos >= source.size() || source[pos] != *c) fail(pos, std::string("expected ") + word);
    }

    static std::string parseString(const std::string& source, size_t& pos) {
        std::string out;
        ++pos;
        while (true) {
            if (pos >= source.size()) fail(pos, "unterminated string");
            char c = source[pos++];
            if (c == '"') return out;
            if (c != '\\') {
                out += c;
                continue;
            }
            if (pos >= source.size()) fail(pos, "unterminated escape");
            char e = source[pos++];
            switch (e) {
            case '"': out += '"'; break;
            case '\\': out += '\\'; break;
            case '/': out += '/'; break;
            case 'b': out += '\b'; break;
            case 'f': out += '\f'; break;
            case 'n': out += '\n'; break;
            case 'r': out += '\r'; break;
            case 't': out += '\t'; break;
            case 'u': {
                if (pos + 4 > source.size()) fail(pos, "short \\u escape");
                unsigned code = std::stoul(source.substr(pos, 4), nullptr, 16);
                pos += 4;
                out += code < 0x80 ? static_cast<char>(code) : '?';
                break;
            }
            default: fail(pos, "bad escape");
            }
        }
    }

    static JsonValue parseValue(const std::string& source, size_t& pos) {
        skipSpace(source, pos);
        if (pos >= source.size()) fail(pos, "unexpected end");
        JsonValue value;
        char c = source[pos];

        if (c == '{') {
            value.kind = Kind::Object;
            ++pos;
            skipSpace(source, pos);
            if (pos < source.size() && source[pos] == '}') {
                ++pos;
                return value;
            }
            while (true) {
                skipSpace(source, pos);
                if (pos >= source.size() || source[pos] != '"') fail(pos, "expected key");
                std::string key = parseString(source, pos);
                skipSpace(source, pos);
                expect(source, pos, ":");
                value.members[key] = parseValue(source, pos);
                skipSpace(source, pos);
                if (pos < source.size() && source[pos] == ',') {
                    ++pos;
                    continue;
                }
                expect(source, pos, "}");
                return value;
            }
        }

        if (c == '[') {
            value.kind = Kind::Array;
            ++pos;
            skipSpace(source, pos);
            if (pos < source.size() && source[pos] == ']') {
                ++pos;
                return value;
            }
            while (true) {
                value.items.push_back(parseValue(source, pos));
                skipSpace(source, pos);
                if (pos < source.size() && source[pos] == ',') {
                    ++pos;
                    continue;
                }
                expect(source, pos, "]");
                return value;
            }
        }

        if (c == '"') {
            value.kind = Kind::String;
            value.text = parseString(source, pos);
            return value;
        }

        if (c == 't') {
            expect(source, pos, "true");
            value.kind = Kind::Bool;
            value.boolean = true;
            return value;
        }
        if (c == 'f') {
            expect(source, pos, "false");
            value.kind = Kind::Bool;
            return value;
        }
        if (c == 'n') {
            expect(source, pos, "null");
            return value;
        }

        size_t start = pos;
        while (pos < source.size() && std::string("+-0123456789.eE").find(source[pos]) != std::string::npos)
            ++pos;
        if (pos == start) fail(pos, "unexpected character");
        value.kind = Kind::Number;
        value.text = source.substr(start, pos - start);
        return value;
    }
};
