// Phase factor test over every phase

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>

#include "Vphase_factor.h"
#include "front_reference.h"
#include "verilated.h"

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  auto dut = std::make_unique<Vphase_factor>();
  std::mt19937 random_source(7);

  dut->clk = 0;
  dut->rst_n = 0;
  dut->scan_en = 0;
  dut->hold = 0;
  dut->in_valid = 0;
  dut->in_phase = 0;
  dut->eval();
  dut->clk = 1;
  dut->eval();
  dut->clk = 0;
  dut->rst_n = 1;
  dut->eval();

  // Drive every phase once, with random freezes
  std::deque<uint32_t> expected;
  uint32_t next_phase = 0;
  long checked = 0;
  long errors = 0;
  long cycle = 0;
  while (checked < 65536) {
    const bool hold = (random_source() % 4) == 0;
    const bool offer = next_phase < 65536 && (random_source() % 8) != 0;
    dut->hold = hold;
    dut->in_valid = offer;
    dut->in_phase = next_phase & 0xffff;
    dut->eval();

    // Check the output that this edge takes
    if (dut->out_valid && !hold) {
      const uint32_t phi = expected.front();
      expected.pop_front();
      int64_t real = 0;
      int64_t imag = 0;
      front_reference::phase_factor(phi, real, imag);
      const int64_t got_real = front_reference::signed_field(dut->out_re, 16);
      const int64_t got_imag = front_reference::signed_field(dut->out_im, 16);
      if (got_real != real || got_imag != imag) {
        if (errors < 10) {
          std::printf("phase %u: got (%lld, %lld), expected (%lld, %lld)\n", phi, (long long)got_real,
                      (long long)got_imag, (long long)real, (long long)imag);
        }
        errors++;
      }
      checked++;
      if (checked % 16384 == 0) {
        std::printf("phase factor: %ld of 65536 phases checked\n", checked);
      }
    }
    if (offer && !hold) {
      expected.push_back(next_phase);
      next_phase++;
    }

    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    cycle++;
    if (cycle > 400000) {
      std::printf("phase factor: stalled after %ld cycles\n", cycle);
      return 1;
    }
  }
  dut->final();
  if (errors != 0) {
    std::printf("phase factor: FAIL, %ld of 65536 phases differ\n", errors);
    return 1;
  }
  std::printf("phase factor: PASS, 65536 phases bit-exact in %ld cycles\n", cycle);
  return 0;
}
