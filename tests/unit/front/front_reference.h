// Front end arithmetic, written from the plan

#pragma once

#include <cmath>
#include <cstdint>

namespace front_reference {

inline int64_t rnd(int64_t value, int shift) {
  return (value + (int64_t(1) << (shift - 1))) >> shift;
}

inline int64_t sat16(int64_t value) {
  if (value > 32767) {
    return 32767;
  }
  if (value < -32768) {
    return -32768;
  }
  return value;
}

inline int64_t signed_field(uint64_t value, int width) {
  const uint64_t sign = uint64_t(1) << (width - 1);
  value &= (sign << 1) - 1;
  return int64_t(value ^ sign) - int64_t(sign);
}

// Base revision calibration product of one part
inline int64_t calibrate(int64_t sample, uint32_t word) {
  const int64_t real_gain = signed_field(word, 16);
  return sat16(rnd(sample * real_gain, 10));
}

inline int64_t table_cos(int index) {
  return std::llround(16384.0 * std::cos(M_PI * index / 512.0));
}

inline int64_t table_sin(int index) {
  return std::llround(16384.0 * std::sin(M_PI * index / 512.0));
}

inline uint32_t frequency(uint32_t bin_base, uint32_t bin_step, uint32_t bin) {
  return (bin_base + bin * bin_step) & 0xffff;
}

inline uint32_t coefficient(uint32_t frequency_value, uint32_t zone_value) {
  return uint32_t((uint64_t(frequency_value) * zone_value) & 0xfffffff);
}

inline uint32_t phase(uint32_t coefficient_value, int element) {
  const int64_t row = element / 32;
  const int64_t column = element % 32;
  const int64_t span = (2 * column - 31) * (2 * column - 31) + (2 * row - 31) * (2 * row - 31);
  const int64_t product = (int64_t(coefficient_value) * span) & 0xfffffff;
  return uint32_t(rnd(product, 12) & 0xffff);
}

// Phase factor w = (cos t, -sin t) by the octant table and one rotation step
inline void phase_factor(uint32_t phi, int64_t &real, int64_t &imag) {
  const int octant = int(phi >> 13) & 7;
  const int64_t offset = phi & 8191;
  const int64_t folded = (octant & 1) ? 8192 - offset : offset;
  const int index = int((folded + 32) >> 6);
  const int64_t residual = folded - 64 * index;
  const int64_t angle = 101 * residual;
  const int64_t tc = table_cos(index);
  const int64_t ts = table_sin(index);
  const int64_t cb = tc - rnd(angle * ts, 20);
  const int64_t sb = ts + rnd(angle * tc, 20);
  const int64_t cos_table[8] = {cb, sb, -sb, -cb, -cb, -sb, sb, cb};
  const int64_t sin_table[8] = {sb, cb, cb, sb, -sb, -cb, -cb, -sb};
  real = cos_table[octant];
  imag = -sin_table[octant];
}

inline void premultiply(int64_t cal_i, int64_t cal_q, int64_t w_r, int64_t w_i, int64_t &out_i,
                        int64_t &out_q) {
  out_i = sat16(rnd(cal_i * w_r - cal_q * w_i, 14));
  out_q = sat16(rnd(cal_i * w_i + cal_q * w_r, 14));
}

}  // namespace front_reference
