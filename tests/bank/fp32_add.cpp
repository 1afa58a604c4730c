// Reference FP32 accumulate for the bank testbench, on the host's binary32
#include <cstdint>
#include <cstring>

namespace {

float to_float(uint32_t bits)
{
    float value;
    std::memcpy(&value, &bits, sizeof value);
    return value;
}

uint32_t to_bits(float value)
{
    uint32_t bits;
    std::memcpy(&bits, &value, sizeof bits);
    return bits;
}

bool is_nan(uint32_t bits)
{
    return (bits & 0x7F800000u) == 0x7F800000u && (bits & 0x007FFFFFu) != 0;
}

bool is_infinity(uint32_t bits)
{
    return (bits & 0x7FFFFFFFu) == 0x7F800000u;
}

// Subnormals become zero of their sign
uint32_t flush(uint32_t bits)
{
    if ((bits & 0x7F800000u) == 0) {
        return bits & 0x80000000u;
    }
    return bits;
}

}  // namespace

extern "C" uint32_t ere_fp32_add(uint32_t sum, uint32_t addend)
{
    uint32_t a = flush(sum);
    uint32_t b = flush(addend);

    if (is_nan(a) || is_nan(b)) {
        return 0x7FC00000u;
    }
    if (is_infinity(a) && is_infinity(b) && ((a ^ b) & 0x80000000u)) {
        return 0x7FC00000u;
    }

    // Both operands are multiples of 2^-149, so a result below 2^-126 is
    // exact and only needs its flush
    volatile float result = to_float(a) + to_float(b);
    return flush(to_bits(result));
}
