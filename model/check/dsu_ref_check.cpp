// Cross-check of the reference model against the host's floating point

#include <cfenv>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

#include "Vdsu_ref_check.h"
#include "verilated.h"

namespace {

enum { OP_DIV = 0, OP_SQRT = 1 };
enum { FMT_S = 0, FMT_D = 1, FMT_H = 2 };
enum { RNE = 0, RTZ = 1, RDN = 2, RUP = 3, RMM = 4 };
enum { NX = 1, UF = 2, OF = 4, DZ = 8, NV = 16 };

const char *const format_names[] = {"binary32", "binary64", "binary16"};
const char *const mode_names[] = {"RNE", "RTZ", "RDN", "RUP", "RMM"};
const char *const op_names[] = {"div", "sqrt"};

const uint64_t NAN_D = 0x7FF8000000000000ull;

struct Format {
    int mantissa_bits;
    int exponent_bits;
    int bias() const { return (1 << (exponent_bits - 1)) - 1; }
    int exponent_min() const { return 1 - bias(); }
    int exponent_max() const { return bias(); }
    uint64_t exponent_ones() const { return (1ull << exponent_bits) - 1; }
    uint64_t mantissa_mask() const { return (1ull << mantissa_bits) - 1; }
    int sign_bit() const { return exponent_bits + mantissa_bits; }
};

const Format formats[] = {{23, 8}, {52, 11}, {10, 5}};

struct Result {
    uint64_t value;
    unsigned flags;
    bool operator==(const Result &other) const { return value == other.value && flags == other.flags; }
    bool operator!=(const Result &other) const { return !(*this == other); }
};

Vdsu_ref_check *model;

Result run_model(int op, int fmt, int rm, uint64_t a, uint64_t b) {
    model->op = op;
    model->fmt = fmt;
    model->rm = rm;
    model->a = a;
    model->b = b;
    model->eval();
    return {model->value, model->fflags};
}

// boxing
uint64_t box(int fmt, uint64_t raw) {
    if (fmt == FMT_S)
        return 0xFFFFFFFF00000000ull | (raw & 0xFFFFFFFFull);
    if (fmt == FMT_H)
        return 0xFFFFFFFFFFFF0000ull | (raw & 0xFFFFull);
    return raw;
}

uint64_t unbox(int fmt, uint64_t operand) {
    if (fmt == FMT_S)
        return (operand >> 32) == 0xFFFFFFFFull ? (operand & 0xFFFFFFFFull) : 0x7FC00000ull;
    if (fmt == FMT_H)
        return (operand >> 16) == 0xFFFFFFFFFFFFull ? (operand & 0xFFFFull) : 0x7E00ull;
    return operand;
}

uint64_t canonical_nan(int fmt) {
    if (fmt == FMT_S)
        return box(fmt, 0x7FC00000ull);
    if (fmt == FMT_H)
        return box(fmt, 0x7E00ull);
    return NAN_D;
}

// host environment
int host_mode(int rm) {
    switch (rm) {
    case RTZ: return FE_TOWARDZERO;
    case RDN: return FE_DOWNWARD;
    case RUP: return FE_UPWARD;
    default: return FE_TONEAREST;
    }
}

unsigned host_flags() {
    int raised = fetestexcept(FE_ALL_EXCEPT);
    unsigned flags = 0;
    if (raised & FE_INVALID) flags |= NV;
    if (raised & FE_DIVBYZERO) flags |= DZ;
    if (raised & FE_OVERFLOW) flags |= OF;
    if (raised & FE_UNDERFLOW) flags |= UF;
    if (raised & FE_INEXACT) flags |= NX;
    return flags;
}

double bits_to_double(uint64_t bits) {
    double value;
    std::memcpy(&value, &bits, sizeof value);
    return value;
}

uint64_t double_to_bits(double value) {
    uint64_t bits;
    std::memcpy(&bits, &value, sizeof bits);
    return bits;
}

float bits_to_float(uint32_t bits) {
    float value;
    std::memcpy(&value, &bits, sizeof value);
    return value;
}

uint32_t float_to_bits(float value) {
    uint32_t bits;
    std::memcpy(&bits, &value, sizeof bits);
    return bits;
}

// binary64 on the host
Result host_binary64(int op, int rm, uint64_t a, uint64_t b) {
    volatile double x = bits_to_double(a);
    volatile double y = bits_to_double(b);
    fesetround(host_mode(rm));
    feclearexcept(FE_ALL_EXCEPT);
    volatile double r = op == OP_DIV ? x / y : std::sqrt(x);
    unsigned flags = host_flags();
    fesetround(FE_TONEAREST);
    double result = r;
    return {std::isnan(result) ? NAN_D : double_to_bits(result), flags};
}

// binary32 on the host
Result host_binary32(int op, int rm, uint64_t a, uint64_t b) {
    volatile float x = bits_to_float(static_cast<uint32_t>(a));
    volatile float y = bits_to_float(static_cast<uint32_t>(b));
    fesetround(host_mode(rm));
    feclearexcept(FE_ALL_EXCEPT);
    volatile float r = op == OP_DIV ? x / y : std::sqrt(x);
    unsigned flags = host_flags();
    fesetround(FE_TONEAREST);
    float result = r;
    return {std::isnan(result) ? canonical_nan(FMT_S) : box(FMT_S, float_to_bits(result)), flags};
}

// wide rounding
// The value is (significand + sticky fraction) * 2^exponent. Returns the
// significand shifted right by drop bits and rounded by rm.
unsigned __int128 shift_round(unsigned __int128 significand, bool sticky, int drop, bool sign, int rm, bool &inexact) {
    unsigned __int128 kept;
    bool half;
    bool below;
    if (drop <= 0) {
        kept = significand << -drop;
        half = false;
        below = sticky;
    } else if (drop > 127) {
        kept = 0;
        half = false;
        below = true;
    } else {
        unsigned __int128 one = 1;
        kept = significand >> drop;
        half = (significand >> (drop - 1)) & 1;
        below = sticky || (significand & ((one << (drop - 1)) - 1)) != 0;
    }
    inexact = half || below;

    bool up = false;
    switch (rm) {
    case RNE: up = half && (below || (kept & 1)); break;
    case RDN: up = inexact && sign; break;
    case RUP: up = inexact && !sign; break;
    case RMM: up = half; break;
    default: break;
    }
    return kept + up;
}

int leading_position(unsigned __int128 value) {
    int position = 127;
    while (!((value >> position) & 1))
        position--;
    return position;
}

Result overflow_result(int fmt, bool sign, int rm) {
    const Format &format = formats[fmt];
    bool to_infinity = rm == RNE || rm == RMM || (rm == RDN && sign) || (rm == RUP && !sign);
    uint64_t magnitude = format.exponent_ones() << format.mantissa_bits;
    if (!to_infinity)
        magnitude -= 1;
    return {box(fmt, (uint64_t(sign) << format.sign_bit()) | magnitude), OF | NX};
}

// correct rounding of a finite nonzero value into a format
Result round_to_format(int fmt, int rm, bool sign, unsigned __int128 significand, int exponent, bool sticky) {
    const Format &format = formats[fmt];
    const int precision = format.mantissa_bits + 1;
    int leading = leading_position(significand);
    int unbiased = leading + exponent;
    uint64_t sign_field = uint64_t(sign) << format.sign_bit();

    // precision bits with an unbounded exponent
    bool full_inexact;
    unsigned __int128 full = shift_round(significand, sticky, leading - (precision - 1), sign, rm, full_inexact);
    int full_unbiased = unbiased;
    if (full >> precision) {
        full >>= 1;
        full_unbiased++;
    }
    bool tiny = full_unbiased < format.exponent_min();

    if (unbiased >= format.exponent_min()) {
        if (full_unbiased > format.exponent_max())
            return overflow_result(fmt, sign, rm);
        uint64_t field = uint64_t(full_unbiased + format.bias()) << format.mantissa_bits;
        uint64_t mantissa = uint64_t(full) & format.mantissa_mask();
        return {box(fmt, sign_field | field | mantissa), full_inexact ? unsigned(NX) : 0u};
    }

    // A subnormal that rounds up to 2^emin lands in the exponent field.
    bool inexact;
    int drop = (format.exponent_min() - format.mantissa_bits) - exponent;
    unsigned __int128 subnormal = shift_round(significand, sticky, drop, sign, rm, inexact);
    unsigned flags = inexact ? (NX | (tiny ? UF : 0)) : 0;
    return {box(fmt, sign_field | uint64_t(subnormal)), flags};
}

// exact binary64 image of a narrow value, keeping a signaling NaN signaling
double narrow_to_double(int fmt, uint64_t raw) {
    const Format &format = formats[fmt];
    bool sign = (raw >> format.sign_bit()) & 1;
    uint64_t field = (raw >> format.mantissa_bits) & format.exponent_ones();
    uint64_t mantissa = raw & format.mantissa_mask();
    if (field == format.exponent_ones())
        return bits_to_double((uint64_t(sign) << 63) | (0x7FFull << 52) | (mantissa << (52 - format.mantissa_bits)));
    double magnitude;
    if (field == 0)
        magnitude = std::ldexp(double(mantissa), format.exponent_min() - format.mantissa_bits);
    else
        magnitude = std::ldexp(double(mantissa | (1ull << format.mantissa_bits)), int(field) - format.bias() - format.mantissa_bits);
    return sign ? -magnitude : magnitude;
}

// Narrow formats through binary64. An inexact quotient or root of p-bit
// numbers lies at least 2^-(2p+2) (relative) from every p-bit number and
// midpoint, and rounding it to binary64 moves it by at most 2^-53. As
// 53 >= 2p + 2 for p = 11 and 24, the binary64 result sits between the same
// neighbours, and a second rounding is correct in every mode.
Result through_binary64(int op, int fmt, int rm, uint64_t raw_a, uint64_t raw_b) {
    const Format &format = formats[fmt];
    volatile double x = narrow_to_double(fmt, raw_a);
    volatile double y = narrow_to_double(fmt, raw_b);
    fesetround(FE_TONEAREST);
    feclearexcept(FE_ALL_EXCEPT);
    volatile double r = op == OP_DIV ? x / y : std::sqrt(x);
    unsigned flags = host_flags();
    double result = r;

    if (std::isnan(result))
        return {canonical_nan(fmt), flags & NV};
    bool sign = std::signbit(result);
    uint64_t sign_field = uint64_t(sign) << format.sign_bit();
    if (std::isinf(result))
        return {box(fmt, sign_field | (format.exponent_ones() << format.mantissa_bits)), flags & DZ};
    if (result == 0.0)
        return {box(fmt, sign_field), 0};

    int exponent;
    double fraction = std::frexp(std::fabs(result), &exponent);
    auto significand = static_cast<unsigned __int128>(std::ldexp(fraction, 53));
    return round_to_format(fmt, rm, sign, significand, exponent - 53, flags & NX);
}

// binary64 divide in RMM through binary128, which keeps 113 >= 2 * 53 + 2 bits
// The widening comes after the flags are cleared, because it is where a
// signaling NaN raises NV.
Result binary64_divide_rmm(uint64_t a, uint64_t b) {
    fesetround(FE_TONEAREST);
    feclearexcept(FE_ALL_EXCEPT);
    volatile __float128 x = bits_to_double(a);
    volatile __float128 y = bits_to_double(b);
    volatile __float128 r = x / y;
    unsigned flags = host_flags();
    __float128 result = r;

    unsigned __int128 bits;
    std::memcpy(&bits, &result, sizeof bits);
    bool sign = bits >> 127;
    int field = int(bits >> 112) & 0x7FFF;
    unsigned __int128 one = 1;
    unsigned __int128 mantissa = bits & ((one << 112) - 1);
    if (field == 0x7FFF && mantissa != 0)
        return {NAN_D, flags & NV};
    if (field == 0x7FFF)
        return {(uint64_t(sign) << 63) | 0x7FF0000000000000ull, flags & DZ};
    if (field == 0)
        return {uint64_t(sign) << 63, 0};
    return round_to_format(FMT_D, RMM, sign, mantissa | (one << 112), field - 16383 - 112, flags & NX);
}

// expected result of one element
Result expected(int op, int fmt, int rm, uint64_t a, uint64_t b) {
    if (op > OP_SQRT || fmt > FMT_H || rm > RMM)
        return {NAN_D, NV};
    uint64_t raw_a = unbox(fmt, a);
    uint64_t raw_b = op == OP_DIV ? unbox(fmt, b) : 0;

    if (fmt == FMT_H)
        return through_binary64(op, fmt, rm, raw_a, raw_b);
    if (fmt == FMT_S)
        return rm == RMM ? through_binary64(op, fmt, rm, raw_a, raw_b) : host_binary32(op, rm, raw_a, raw_b);

    // A square root is never a midpoint and never subnormal, so RMM rounds as RNE.
    if (rm != RMM)
        return host_binary64(op, rm, raw_a, raw_b);
    if (op == OP_SQRT)
        return host_binary64(op, RNE, raw_a, raw_b);
    return binary64_divide_rmm(raw_a, raw_b);
}

// random operands
struct Generator {
    std::mt19937_64 engine;
    explicit Generator(uint64_t seed) : engine(seed) {}

    uint64_t bits() { return engine(); }
    int below(int limit) { return int(engine() % uint64_t(limit)); }
    bool chance(int percent) { return below(100) < percent; }

    uint64_t pack(int fmt, bool sign, uint64_t field, uint64_t mantissa) const {
        const Format &format = formats[fmt];
        return (uint64_t(sign) << format.sign_bit()) | (field << format.mantissa_bits) | (mantissa & format.mantissa_mask());
    }

    uint64_t normal(int fmt, int unbiased) {
        const Format &format = formats[fmt];
        int field = unbiased + format.bias();
        if (field < 1) field = 1;
        if (field > int(format.exponent_ones()) - 1) field = int(format.exponent_ones()) - 1;
        return pack(fmt, chance(50), uint64_t(field), mantissa(fmt));
    }

    // random mantissa, often with runs of ones or zeros at the bottom
    uint64_t mantissa(int fmt) {
        const Format &format = formats[fmt];
        uint64_t value = bits() & format.mantissa_mask();
        switch (below(6)) {
        case 0: return value | (format.mantissa_mask() >> below(format.mantissa_bits));
        case 1: return value & ~(format.mantissa_mask() >> below(format.mantissa_bits));
        case 2: return format.mantissa_mask() - uint64_t(below(4));
        case 3: return uint64_t(below(4));
        default: return value;
        }
    }

    uint64_t subnormal(int fmt) {
        const Format &format = formats[fmt];
        uint64_t value = mantissa(fmt) >> below(format.mantissa_bits);
        if (value == 0) value = 1;
        return pack(fmt, chance(50), 0, value);
    }

    uint64_t operand(int fmt) {
        const Format &format = formats[fmt];
        uint64_t quiet = 1ull << (format.mantissa_bits - 1);
        switch (below(20)) {
        case 0: return pack(fmt, chance(50), 0, 0);
        case 1: return pack(fmt, chance(50), format.exponent_ones(), 0);
        case 2: return pack(fmt, chance(50), format.exponent_ones(), quiet | bits());
        case 3: {
            uint64_t payload = bits() & (quiet - 1);
            return pack(fmt, chance(50), format.exponent_ones(), payload ? payload : 1);
        }
        case 4: case 5: case 6: return subnormal(fmt);
        case 7: return pack(fmt, chance(50), format.exponent_ones() - 1, format.mantissa_mask());
        case 8: return pack(fmt, chance(50), 1, uint64_t(below(2)));
        case 9: return bits() & ((2ull << format.sign_bit()) - 1);
        case 10: case 11: case 12: return normal(fmt, below(9) - 4);
        default: return normal(fmt, below(format.exponent_max() - format.exponent_min() + 1) + format.exponent_min());
        }
    }

    // box a narrow operand, now and then badly
    uint64_t boxed(int fmt, uint64_t raw) {
        if (fmt == FMT_D || !chance(3))
            return box(fmt, raw);
        uint64_t value = box(fmt, raw);
        int width = fmt == FMT_S ? 32 : 16;
        if (chance(50))
            return value ^ (1ull << (width + below(64 - width)));
        uint64_t upper = bits() << width;
        if ((upper >> width) == (~0ull >> width))
            upper ^= 1ull << 63;
        return (value & ((1ull << width) - 1)) | upper;
    }

    // divide operands, some steered to the edges of the range
    void divide_pair(int fmt, uint64_t &a, uint64_t &b) {
        const Format &format = formats[fmt];
        int exponent_max = format.exponent_max();
        int exponent_min = format.exponent_min();
        switch (below(10)) {
        case 0: {
            // quotients near overflow
            int exponent_b = below(exponent_max) + exponent_min;
            a = normal(fmt, exponent_b + exponent_max - 1 + below(3));
            b = normal(fmt, exponent_b);
            break;
        }
        case 1: case 2: {
            // quotients near and below the smallest normal
            int quotient_exponent = exponent_min - below(format.mantissa_bits + 4) + 1;
            int exponent_b = format.mantissa_bits + 6 + below(5);
            if (chance(70)) {
                a = normal(fmt, quotient_exponent + exponent_b);
                b = normal(fmt, exponent_b);
            } else {
                a = subnormal(fmt);
                b = normal(fmt, below(5) - 2);
            }
            break;
        }
        case 3: case 4: {
            // x < d
            int exponent = below(9) - 4;
            uint64_t first = mantissa(fmt);
            uint64_t second = mantissa(fmt);
            if (first > second) std::swap(first, second);
            if (first == second && second < format.mantissa_mask()) second++;
            a = pack(fmt, chance(50), uint64_t(exponent + format.bias()), first);
            b = pack(fmt, chance(50), uint64_t(exponent + format.bias()), second);
            break;
        }
        case 5: {
            // exact quotients
            uint64_t divisor_mantissa = mantissa(fmt) & ~(format.mantissa_mask() >> (format.mantissa_bits / 2));
            b = pack(fmt, chance(50), uint64_t(below(7) - 3 + format.bias()), divisor_mantissa);
            a = exact_product(fmt, b, uint64_t(below(15) + 1));
            break;
        }
        default:
            a = operand(fmt);
            b = operand(fmt);
            break;
        }
    }

    // b * factor when it is exact in the format, else b
    uint64_t exact_product(int fmt, uint64_t raw, uint64_t factor) {
        const Format &format = formats[fmt];
        uint64_t significand = (raw & format.mantissa_mask()) | (1ull << format.mantissa_bits);
        uint64_t product = significand * factor;
        int shift = 0;
        while (product >> (format.mantissa_bits + 1 + shift))
            shift++;
        if (product & ((1ull << shift) - 1))
            return raw;
        uint64_t field = ((raw >> format.mantissa_bits) & format.exponent_ones()) + uint64_t(shift);
        if (field >= format.exponent_ones())
            return raw;
        return (raw & (1ull << format.sign_bit())) | (field << format.mantissa_bits) | ((product >> shift) & format.mantissa_mask());
    }

    // radicand, some of them perfect squares
    uint64_t radicand(int fmt) {
        const Format &format = formats[fmt];
        if (chance(15)) {
            int half = (format.mantissa_bits + 1) / 2;
            uint64_t root = (bits() & ((1ull << half) - 1)) | (1ull << (half - 1));
            uint64_t square = root * root;
            int width = 0;
            while (square >> width) width++;
            int quarter = format.exponent_max() / 4;
            int exponent = 2 * (below(2 * quarter + 1) - quarter) + ((width - 1) & 1);
            uint64_t mantissa = (square << (format.mantissa_bits + 1 - width)) & format.mantissa_mask();
            return pack(fmt, false, uint64_t(exponent + format.bias()), mantissa);
        }
        uint64_t value = operand(fmt);
        if (chance(70))
            value &= ~(1ull << format.sign_bit());
        return value;
    }
};

struct Tally {
    long cases = 0;
    long failures = 0;
};

// what the random cases reached, by expected result
struct Reach {
    long flag_counts[5] = {};
    long exact = 0;
    long subnormal = 0;

    void add(int fmt, const Result &want) {
        for (int bit = 0; bit < 5; bit++)
            if (want.flags & (1u << bit))
                flag_counts[bit]++;
        const Format &format = formats[fmt];
        uint64_t magnitude = want.value & ((1ull << format.sign_bit()) - 1);
        bool finite = (magnitude >> format.mantissa_bits) != format.exponent_ones();
        if (finite && magnitude != 0 && !(want.flags & NX))
            exact++;
        if (magnitude != 0 && (magnitude >> format.mantissa_bits) == 0)
            subnormal++;
    }

    void print(int fmt) const {
        std::printf("%-24s NV %ld, DZ %ld, OF %ld, UF %ld, NX %ld, exact %ld, subnormal %ld\n", format_names[fmt],
                    flag_counts[4], flag_counts[3], flag_counts[2], flag_counts[1], flag_counts[0], exact, subnormal);
    }
};

// every stride-th random case goes to the vector file, if there is one
FILE *vector_file = nullptr;
long vector_stride = 20;
long vector_count = 0;

void write_vector(int op, int fmt, int rm, uint64_t a, uint64_t b, const Result &want) {
    if (!vector_file || vector_count++ % vector_stride != 0)
        return;
    std::fprintf(vector_file, "%x %x %x %016llx %016llx %016llx %02x\n", op, fmt, rm, (unsigned long long)a,
                 (unsigned long long)b, (unsigned long long)want.value, want.flags);
}

long total_passed = 0;
long total_failures = 0;
long reported = 0;

bool compare(const char *label, int op, int fmt, int rm, uint64_t a, uint64_t b, const Result &want, Tally &tally) {
    Result got = run_model(op, fmt, rm, a, b);
    tally.cases++;
    if (got == want) {
        total_passed++;
        return true;
    }
    tally.failures++;
    total_failures++;
    if (reported++ < 20)
        std::printf("MISMATCH %s op=%d fmt=%d rm=%d a=%016llx b=%016llx model=%016llx/%02x expected=%016llx/%02x\n",
                    label, op, fmt, rm, (unsigned long long)a, (unsigned long long)b,
                    (unsigned long long)got.value, got.flags, (unsigned long long)want.value, want.flags);
    return false;
}

// model and host against a value typed in
void check_directed(const char *name, int op, int fmt, int rm, uint64_t a, uint64_t b, const Result &want, Tally &tally) {
    compare(name, op, fmt, rm, a, b, want, tally);
    Result host = expected(op, fmt, rm, a, b);
    if (host == want)
        return;
    tally.failures++;
    total_failures++;
    std::printf("HARNESS %s: host gives %016llx/%02x\n", name, (unsigned long long)host.value, host.flags);
}

// directed cases with values typed in
struct Directed {
    const char *name;
    int op;
    int fmt;
    int rm;
    uint64_t a;
    uint64_t b;
    uint64_t value;
    unsigned flags;
};

const Directed directed_cases[] = {
    {"binary32 1.0 / 3.0", OP_DIV, FMT_S, RNE, 0xFFFFFFFF3F800000ull, 0xFFFFFFFF40400000ull, 0xFFFFFFFF3EAAAAABull, NX},
    {"binary32 1.0 / 3.0 RMM", OP_DIV, FMT_S, RMM, 0xFFFFFFFF3F800000ull, 0xFFFFFFFF40400000ull, 0xFFFFFFFF3EAAAAABull, NX},
    {"binary32 1.0 / 3.0 RTZ", OP_DIV, FMT_S, RTZ, 0xFFFFFFFF3F800000ull, 0xFFFFFFFF40400000ull, 0xFFFFFFFF3EAAAAAAull, NX},
    {"binary64 1.0 / 0.0", OP_DIV, FMT_D, RNE, 0x3FF0000000000000ull, 0, 0x7FF0000000000000ull, DZ},
    {"binary64 0.0 / 0.0", OP_DIV, FMT_D, RNE, 0, 0, NAN_D, NV},
    {"binary64 sqrt(-1.0)", OP_SQRT, FMT_D, RNE, 0xBFF0000000000000ull, 0, NAN_D, NV},
    {"binary64 sqrt(-0.0)", OP_SQRT, FMT_D, RNE, 0x8000000000000000ull, 0, 0x8000000000000000ull, 0},
    {"binary32 sqrt(-0.0)", OP_SQRT, FMT_S, RNE, 0xFFFFFFFF80000000ull, 0, 0xFFFFFFFF80000000ull, 0},
    {"binary16 sqrt(-0.0)", OP_SQRT, FMT_H, RDN, 0xFFFFFFFFFFFF8000ull, 0, 0xFFFFFFFFFFFF8000ull, 0},
    {"binary16 sqrt(2.0)", OP_SQRT, FMT_H, RNE, 0xFFFFFFFFFFFF4000ull, 0, 0xFFFFFFFFFFFF3DA8ull, NX},
    {"binary64 max / 0.5 RTZ", OP_DIV, FMT_D, RTZ, 0x7FEFFFFFFFFFFFFFull, 0x3FE0000000000000ull, 0x7FEFFFFFFFFFFFFFull, OF | NX},
    {"binary32 a unboxed", OP_DIV, FMT_S, RNE, 0x000000003F800000ull, 0xFFFFFFFF3F800000ull, 0xFFFFFFFF7FC00000ull, 0},
    {"op 2", 2, FMT_D, RNE, 0x3FF0000000000000ull, 0x3FF0000000000000ull, NAN_D, NV},
    {"binary64 sqrt(+inf)", OP_SQRT, FMT_D, RNE, 0x7FF0000000000000ull, 0, 0x7FF0000000000000ull, 0},
    {"binary64 sqrt(-inf)", OP_SQRT, FMT_D, RNE, 0xFFF0000000000000ull, 0, NAN_D, NV},
    {"binary64 inf / inf", OP_DIV, FMT_D, RNE, 0x7FF0000000000000ull, 0xFFF0000000000000ull, NAN_D, NV},
    {"binary64 qNaN / 1.0", OP_DIV, FMT_D, RNE, 0x7FF8000000001234ull, 0x3FF0000000000000ull, NAN_D, 0},
    {"binary64 1.0 / sNaN", OP_DIV, FMT_D, RNE, 0x3FF0000000000000ull, 0x7FF0000000000001ull, NAN_D, NV},
    {"binary16 sqrt ignores b", OP_SQRT, FMT_H, RNE, 0xFFFFFFFFFFFF4400ull, 0x0123456789ABCDEFull, 0xFFFFFFFFFFFF4000ull, 0},
    {"binary64 min subnormal / 2 RNE", OP_DIV, FMT_D, RNE, 0x0000000000000001ull, 0x4000000000000000ull, 0, UF | NX},
    {"binary64 min subnormal / 2 RUP", OP_DIV, FMT_D, RUP, 0x0000000000000001ull, 0x4000000000000000ull, 1, UF | NX},
    {"binary64 3 * min subnormal / 2 RMM", OP_DIV, FMT_D, RMM, 0x0000000000000003ull, 0x4000000000000000ull, 2, UF | NX},
    {"binary64 3 * min subnormal / 2 RNE", OP_DIV, FMT_D, RNE, 0x0000000000000003ull, 0x4000000000000000ull, 2, UF | NX},
    {"binary64 max subnormal / 1", OP_DIV, FMT_D, RNE, 0x000FFFFFFFFFFFFFull, 0x3FF0000000000000ull, 0x000FFFFFFFFFFFFFull, 0},
    {"fmt 3", OP_DIV, 3, RNE, 0x3FF0000000000000ull, 0x3FF0000000000000ull, NAN_D, NV},
    {"rm 5", OP_SQRT, FMT_S, 5, 0xFFFFFFFF3F800000ull, 0, NAN_D, NV},
};

// overflow of max / 0.5 in every mode and sign
void check_overflow(Tally &tally) {
    const uint64_t largest[] = {0x7F7FFFFFull, 0x7FEFFFFFFFFFFFFFull, 0x7BFFull};
    const uint64_t infinity[] = {0x7F800000ull, 0x7FF0000000000000ull, 0x7C00ull};
    const uint64_t half[] = {0x3F000000ull, 0x3FE0000000000000ull, 0x3800ull};
    for (int fmt = FMT_S; fmt <= FMT_H; fmt++) {
        uint64_t sign = 1ull << formats[fmt].sign_bit();
        for (int rm = RNE; rm <= RMM; rm++) {
            for (int negative = 0; negative < 2; negative++) {
                bool to_infinity = rm == RNE || rm == RMM || (rm == RDN && negative) || (rm == RUP && !negative);
                uint64_t magnitude = to_infinity ? infinity[fmt] : largest[fmt];
                uint64_t a = box(fmt, largest[fmt] | (negative ? sign : 0));
                Result want = {box(fmt, magnitude | (negative ? sign : 0)), OF | NX};
                std::string label = std::string("overflow ") + format_names[fmt] + " " + mode_names[rm];
                check_directed(label.c_str(), OP_DIV, fmt, rm, a, box(fmt, half[fmt]), want, tally);
            }
        }
    }
}

// (1 + 2^-52) * max subnormal is tiny before rounding but not after it. No
// quotient or root lies that close below 2^emin, so the host's choice cannot
// change an expected result, and it is only reported.
void report_host_tininess() {
    volatile double x = bits_to_double(0x3FF0000000000001ull);
    volatile double y = bits_to_double(0x000FFFFFFFFFFFFFull);
    feclearexcept(FE_ALL_EXCEPT);
    volatile double product = x * y;
    unsigned flags = host_flags();
    (void)product;
    std::printf("host detects tininess %s rounding\n", (flags & UF) ? "before" : "after");
}

} // namespace

int main(int argc, char **argv) {
    long divides = 200000;
    long roots = 100000;
    uint64_t seed = 1;
    for (int index = 1; index + 1 < argc; index += 2) {
        std::string option = argv[index];
        if (option == "--divides") divides = std::atol(argv[index + 1]);
        else if (option == "--roots") roots = std::atol(argv[index + 1]);
        else if (option == "--seed") seed = std::strtoull(argv[index + 1], nullptr, 0);
        else if (option == "--vector-stride") vector_stride = std::atol(argv[index + 1]);
        else if (option == "--vectors") {
            vector_file = std::fopen(argv[index + 1], "w");
            if (!vector_file) {
                std::printf("cannot write %s\n", argv[index + 1]);
                return 1;
            }
        }
    }

    VerilatedContext context;
    model = new Vdsu_ref_check(&context);
    report_host_tininess();

    // directed
    Tally directed;
    for (const Directed &item : directed_cases)
        check_directed(item.name, item.op, item.fmt, item.rm, item.a, item.b, {item.value, item.flags}, directed);
    check_overflow(directed);
    std::printf("%-24s %9ld cases %6ld failed\n", "directed", directed.cases, directed.failures);

    // reserved codes
    Generator generator(seed);
    Tally reserved;
    for (int count = 0; count < 3000; count++) {
        int op = generator.below(4);
        int fmt = generator.below(4);
        int rm = generator.below(8);
        if (op <= OP_SQRT && fmt <= FMT_H && rm <= RMM)
            op = 2 + generator.below(2);
        uint64_t a = generator.bits();
        uint64_t b = generator.bits();
        compare("reserved", op, fmt, rm, a, b, expected(op, fmt, rm, a, b), reserved);
    }
    std::printf("%-24s %9ld cases %6ld failed\n", "reserved codes", reserved.cases, reserved.failures);

    // random, for every format and mode
    // every binary16 radicand
    for (int rm = RNE; rm <= RMM; rm++) {
        Tally every;
        for (uint64_t raw = 0; raw < 0x10000; raw++) {
            uint64_t a = box(FMT_H, raw);
            compare("every radicand", OP_SQRT, FMT_H, rm, a, 0, expected(OP_SQRT, FMT_H, rm, a, 0), every);
        }
        std::string label = std::string("binary16 ") + mode_names[rm] + " sqrt all";
        std::printf("%-24s %9ld cases %6ld failed\n", label.c_str(), every.cases, every.failures);
    }

    Reach reach[3];
    for (int fmt : {FMT_D, FMT_S, FMT_H}) {
        for (int rm = RNE; rm <= RMM; rm++) {
            Tally tallies[2];
            for (long count = 0; count < divides; count++) {
                uint64_t a;
                uint64_t b;
                generator.divide_pair(fmt, a, b);
                a = generator.boxed(fmt, a);
                b = generator.boxed(fmt, b);
                Result want = expected(OP_DIV, fmt, rm, a, b);
                reach[fmt].add(fmt, want);
                write_vector(OP_DIV, fmt, rm, a, b, want);
                compare("random", OP_DIV, fmt, rm, a, b, want, tallies[OP_DIV]);
            }
            for (long count = 0; count < roots; count++) {
                uint64_t a = generator.boxed(fmt, generator.radicand(fmt));
                uint64_t b = generator.boxed(fmt, generator.operand(fmt));
                Result want = expected(OP_SQRT, fmt, rm, a, b);
                reach[fmt].add(fmt, want);
                write_vector(OP_SQRT, fmt, rm, a, b, want);
                compare("random", OP_SQRT, fmt, rm, a, b, want, tallies[OP_SQRT]);
            }
            for (int op : {OP_DIV, OP_SQRT}) {
                std::string label = std::string(format_names[fmt]) + " " + mode_names[rm] + " " + op_names[op];
                std::printf("%-24s %9ld cases %6ld failed\n", label.c_str(), tallies[op].cases, tallies[op].failures);
            }
        }
    }

    for (int fmt : {FMT_D, FMT_S, FMT_H})
        reach[fmt].print(fmt);
    if (vector_file)
        std::fclose(vector_file);
    std::printf("%ld passed, %ld failed\n", total_passed, total_failures);
    delete model;
    return total_failures == 0 ? 0 : 1;
}
