// Front end unit test

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfront_harness.h"
#include "front_reference.h"
#include "verilated.h"

using namespace front_reference;

namespace {

constexpr int Zones = 64;

// The register bridge takes at least this many clk cycles from an address phase to host_cal_request
constexpr long CrossingCycles = 4;

struct Sample {
  int i;
  int q;
  bool first;
  int bin;
  int zone;
};

struct Element {
  int index;
  int i;
  int q;
  bool first;
  bool filled;
  int bin;
  int zone;
  long transfer_edge;
  uint32_t bin_base;
  uint32_t bin_step;
  uint32_t zone_word;
};

struct GainWrite {
  long write_edge;
  long request_edge;
  uint32_t value;
};

struct Segment {
  std::string name;
  int frames;
  int offer_percent;
  int hold_percent;
  int hold_burst;
  int host_percent;
  bool malformed;
  bool extreme;
  bool enable_gaps;
};

class Bench {
 public:
  Bench() : dut(std::make_unique<Vfront_harness>()), random_source(2026) {}

  int run();

 private:
  std::unique_ptr<Vfront_harness> dut;
  std::mt19937 random_source;
  long edge = 0;
  long errors = 0;

  // Stimulus state
  std::deque<Sample> source;
  int offer_percent = 100;
  int hold_percent = 0;
  int hold_burst = 1;
  int hold_left = 0;
  bool hold = false;
  int host_percent = 0;
  bool enable = false;
  bool enable_previous = false;
  bool enable_gaps = false;
  int enable_low_left = 0;

  // Registers seen by the phase generator
  uint32_t bin_base = 0;
  uint32_t bin_step = 0;
  uint32_t zone_table[Zones] = {};

  // Calibration table as written
  uint32_t table[1024] = {};
  std::vector<GainWrite> gain_history[1024];

  // Host access in flight
  bool host_active = false;
  bool host_write = false;
  int host_address = 0;
  uint32_t host_data = 0;
  long host_request_edge = 0;
  int host_idle = 0;
  bool host_read_valid = false;
  uint32_t host_read_value = 0;
  long host_accesses = 0;
  long host_accesses_in_hold = 0;
  long host_longest_wait = 0;

  // Reference framing of the transferred samples
  bool reference_open = false;
  int reference_next = 0;
  int input_remaining = 0;
  int last_element = 0;
  long reference_errors = 0;
  long dut_errors = 0;
  std::deque<Element> expected_elements;
  std::deque<Element> cal_queue;
  std::deque<Element> phase_queue;
  std::deque<std::pair<int64_t, int64_t>> premult_queue;
  Element current_frame = {};
  Element frame_snapshot = {};

  // Figures
  long transfers = 0;
  long elements_checked = 0;
  long cal_checked = 0;
  long phase_checked = 0;
  long premult_checked = 0;
  long cal_saturated = 0;
  long premult_saturated = 0;
  long late_gain_uses = 0;
  long late_gain_uses_after_crossing = 0;
  bool last_element_filled = false;
  long ambiguous_gains = 0;
  long first_transfer_edge = -1;
  long cal_latency = -1;
  long premult_latency = -1;
  bool measuring = false;

  void fail(const char *what, long detail_a = 0, long detail_b = 0) {
    if (errors < 20) {
      std::printf("edge %ld: %s (%ld, %ld)\n", edge, what, detail_a, detail_b);
    }
    errors++;
  }

  int random_below(int limit) { return int(random_source() % uint32_t(limit)); }
  bool chance(int percent) { return random_below(100) < percent; }

  void settle() {
    dut->eval();
    const int zone = dut->zone_select;
    dut->zone_word = zone < Zones ? zone_table[zone] : 0;
    dut->eval();
  }

  void reset();
  void step();
  void drive();
  void sample_edge();
  void reference_transfer(const Sample &sample);
  void check_element();
  void check_cal();
  void check_phase();
  void check_premult();
  void host_drive();
  void host_sample();
  void write_gain_now(int address, uint32_t value);
  void queue_frames(const Segment &segment);
  bool drained() const;
  void run_segment(const Segment &segment);
};

void Bench::reset() {
  dut->clk = 0;
  dut->rst_n = 0;
  dut->scan_en = 0;
  dut->smp_valid = 0;
  dut->enable = 0;
  dut->hold = 0;
  dut->host_cal_request = 0;
  dut->bin_base = 0;
  dut->bin_step = 0;
  settle();
  for (int k = 0; k < 3; k++) {
    dut->clk = 1;
    settle();
    dut->clk = 0;
    settle();
  }
  dut->rst_n = 1;
  settle();
  if (dut->smp_ready || dut->elem_valid || dut->cal_valid || dut->phase_valid || dut->pm_valid ||
      dut->host_cal_done || dut->frame_error || dut->busy_cal || dut->busy_phase || dut->busy_premult) {
    fail("control output not idle after reset");
  }
}

// Offer samples, freezes and host accesses for the coming edge
void Bench::drive() {
  if (hold_left > 0) {
    hold_left--;
  } else {
    hold = chance(hold_percent);
    hold_left = hold ? random_below(hold_burst) : 0;
  }
  dut->hold = hold;

  if (enable_gaps) {
    if (enable_low_left > 0) {
      enable_low_left--;
      enable = enable_low_left > 0 ? false : true;
    } else if (chance(1)) {
      enable_low_left = 200 + random_below(1500);
      enable = false;
    }
  }
  enable_previous = dut->enable;
  dut->enable = enable;

  // The source may withdraw an offer; the data then changes freely
  const bool offer = !source.empty() && chance(offer_percent);
  dut->smp_valid = offer;
  if (offer) {
    const Sample &sample = source.front();
    dut->smp_i = uint32_t(sample.i) & 0xfff;
    dut->smp_q = uint32_t(sample.q) & 0xfff;
    dut->smp_first = sample.first;
    dut->smp_bin = sample.bin;
    dut->smp_zone = sample.zone;
  } else {
    dut->smp_i = random_source() & 0xfff;
    dut->smp_q = random_source() & 0xfff;
    dut->smp_first = random_source() & 1;
    dut->smp_bin = random_source() & 0xff;
    dut->smp_zone = random_source() & 0x7f;
  }

  // Change the registers at random times
  if (chance(1)) {
    bin_base = random_source() & 0xffff;
  }
  if (chance(1)) {
    bin_step = random_source() & 0xffff;
  }
  if (chance(2)) {
    zone_table[random_below(Zones)] = random_source() & 0xffffff;
  }
  dut->bin_base = bin_base;
  dut->bin_step = bin_step;

  host_drive();
  settle();
}

void Bench::host_drive() {
  dut->host_cal_request = 0;
  if (host_active || host_percent == 0) {
    return;
  }
  if (host_idle > 0) {
    host_idle--;
    return;
  }
  if (!chance(host_percent)) {
    return;
  }

  // Aim half of the accesses just ahead of the element being taken
  host_write = chance(50);
  host_address = chance(50) ? (last_element + random_below(12)) % 1024 : random_below(1024);
  host_data = random_source();
  if (chance(20)) {
    host_data = (host_data & 0xffff0000u) | (chance(50) ? 0x8000u : 0x7fffu);
  }
  host_active = true;
  host_request_edge = edge;
  dut->host_cal_request = 1;
  dut->host_cal_write = host_write;
  dut->host_cal_address = host_address;
  dut->host_cal_write_data = host_write ? host_data : random_source();
  host_read_valid = false;
}

void Bench::host_sample() {
  if (!host_active) {
    if (dut->host_cal_done) {
      fail("host done without a request");
    }
    if (host_read_valid && dut->host_cal_read_data != host_read_value) {
      fail("host read data not held", dut->host_cal_read_data, host_read_value);
    }
    return;
  }
  if (!dut->host_cal_done) {
    if (edge - host_request_edge > 8) {
      fail("host access not done within 8 cycles", host_address);
      host_active = false;
    }
    return;
  }
  host_longest_wait = std::max(host_longest_wait, edge - host_request_edge);
  host_accesses++;
  if (hold) {
    host_accesses_in_hold++;
  }
  if (host_write) {
    table[host_address] = host_data;
    gain_history[host_address].push_back({edge - 1, host_request_edge, host_data});
  } else {
    if (dut->host_cal_read_data != table[host_address]) {
      fail("host read data wrong", host_address, dut->host_cal_read_data);
    }
    host_read_valid = true;
    host_read_value = table[host_address];
  }
  host_active = false;
  host_idle = random_below(6);
}

// Frame the transferred samples as the interface describes
void Bench::reference_transfer(const Sample &sample) {
  if (sample.first) {
    input_remaining = 1023;
  } else if (input_remaining > 0) {
    input_remaining--;
  }

  auto push = [&](const Element &element) { expected_elements.push_back(element); };
  if (sample.first && reference_open) {
    reference_errors++;
    while (reference_next < 1024) {
      Element fill = current_frame;
      fill.index = reference_next++;
      fill.i = 0;
      fill.q = 0;
      fill.first = false;
      fill.filled = true;
      fill.transfer_edge = edge;
      push(fill);
    }
    reference_open = false;
  }
  if (sample.first) {
    current_frame = {0, sample.i, sample.q, true, false, sample.bin, sample.zone, edge, 0, 0, 0};
    push(current_frame);
    reference_open = true;
    reference_next = 1;
    return;
  }
  if (!reference_open) {
    reference_errors++;
    return;
  }
  Element element = current_frame;
  element.index = reference_next++;
  element.i = sample.i;
  element.q = sample.q;
  element.first = false;
  element.filled = false;
  element.transfer_edge = edge;
  push(element);
  last_element = element.index;
  if (reference_next == 1024) {
    reference_open = false;
  }
}

void Bench::check_element() {
  if (expected_elements.empty()) {
    fail("element without a sample", dut->elem_index);
    return;
  }
  Element element = expected_elements.front();
  expected_elements.pop_front();
  if (dut->elem_index != uint32_t(element.index) || bool(dut->elem_first) != element.first ||
      dut->elem_bin != uint32_t(element.bin) || dut->elem_zone != uint32_t(element.zone)) {
    fail("element stream differs", dut->elem_index, element.index);
  }

  // The phase generator reads the registers with the frame's first element
  if (element.first) {
    frame_snapshot.bin_base = bin_base;
    frame_snapshot.bin_step = bin_step;
    frame_snapshot.zone_word = element.zone < Zones ? zone_table[element.zone] : 0;
  }
  element.bin_base = frame_snapshot.bin_base;
  element.bin_step = frame_snapshot.bin_step;
  element.zone_word = frame_snapshot.zone_word;
  elements_checked++;
  last_element_filled = element.filled;
  cal_queue.push_back(element);
  phase_queue.push_back(element);
}

void Bench::check_cal() {
  if (cal_queue.empty()) {
    fail("calibration product without an element");
    return;
  }
  const Element element = cal_queue.front();
  cal_queue.pop_front();
  const int64_t got_i = signed_field(dut->cal_i, 16);
  const int64_t got_q = signed_field(dut->cal_q, 16);
  if (measuring && element.index == 0 && cal_latency < 0) {
    cal_latency = edge - 1 - element.transfer_edge;
  }
  if (element.filled) {
    if (got_i != 0 || got_q != 0) {
      fail("filled element not zero", element.index);
    }
    cal_checked++;
    return;
  }

  // Accept the gain at the transfer edge or a gain written later
  const std::vector<GainWrite> &history = gain_history[element.index];
  std::vector<const GainWrite *> candidates;
  for (const GainWrite &write : history) {
    if (write.write_edge <= element.transfer_edge) {
      candidates.assign(1, &write);
    } else {
      candidates.push_back(&write);
    }
  }
  if (candidates.empty()) {
    fail("element without a written gain", element.index);
    return;
  }
  bool matched_strict = false;
  bool matched_late = false;
  for (const GainWrite *write : candidates) {
    const bool match = calibrate(element.i, write->value) == got_i && calibrate(element.q, write->value) == got_q;
    if (!match) {
      continue;
    }
    if (write->request_edge <= element.transfer_edge) {
      matched_strict = true;
    } else {
      matched_late = true;
    }
  }
  if (candidates.size() > 1) {
    ambiguous_gains++;
  }
  if (!matched_strict && !matched_late) {
    fail("calibration product wrong", element.index, got_i);
  } else if (!matched_strict) {
    late_gain_uses++;
    bool after_crossing = true;
    for (const GainWrite *write : candidates) {
      const bool match = calibrate(element.i, write->value) == got_i && calibrate(element.q, write->value) == got_q;
      if (match && write->request_edge <= element.transfer_edge + CrossingCycles) {
        after_crossing = false;
      }
    }
    if (after_crossing) {
      late_gain_uses_after_crossing++;
    }
  }
  if (got_i == 32767 || got_i == -32768 || got_q == 32767 || got_q == -32768) {
    cal_saturated++;
  }
  cal_checked++;
}

void Bench::check_phase() {
  if (phase_queue.empty()) {
    fail("phase factor without an element");
    return;
  }
  const Element element = phase_queue.front();
  phase_queue.pop_front();
  const uint32_t f = frequency(element.bin_base, element.bin_step, element.bin);
  const uint32_t a = coefficient(f, element.zone_word);
  const uint32_t phi = phase(a, element.index);
  int64_t w_r = 0;
  int64_t w_i = 0;
  phase_factor(phi, w_r, w_i);
  if (signed_field(dut->phase_re, 16) != w_r || signed_field(dut->phase_im, 16) != w_i) {
    fail("phase factor wrong", element.index, phi);
  }
  phase_checked++;
}

void Bench::check_premult() {
  if (premult_queue.empty()) {
    fail("premultiplier output without an input");
    return;
  }
  const auto expected = premult_queue.front();
  premult_queue.pop_front();
  const int64_t got_i = signed_field(dut->pm_i, 16);
  const int64_t got_q = signed_field(dut->pm_q, 16);
  if (got_i != expected.first || got_q != expected.second) {
    fail("premultiplier output wrong", got_i, expected.first);
  }
  if (got_i == 32767 || got_i == -32768 || got_q == 32767 || got_q == -32768) {
    premult_saturated++;
  }
  if (measuring && premult_latency < 0 && first_transfer_edge >= 0) {
    premult_latency = edge - 1 - first_transfer_edge;
  }
  premult_checked++;
}

// Check what the coming edge takes, then take it
void Bench::sample_edge() {
  const bool transfer = dut->smp_valid && dut->smp_ready;

  // smp_ready stays low once no frame is open and enable is low
  if (transfer && !enable_previous && input_remaining == 0) {
    fail("sample taken with enable low and no frame open");
  }

  // No sample is taken in the middle of a zero fill
  if (transfer && last_element_filled && !expected_elements.empty() && expected_elements.front().filled) {
    fail("sample taken during a zero fill");
  }

  // Words inside the unit keep it busy
  if ((!expected_elements.empty() || !cal_queue.empty()) && !dut->busy_cal) {
    fail("calibration stage not busy with words inside");
  }
  if (!phase_queue.empty() && !dut->busy_phase) {
    fail("phase generator not busy with words inside");
  }
  if (!premult_queue.empty() && !dut->busy_premult) {
    fail("premultiplier not busy with words inside");
  }
  if (dut->cal_valid != dut->phase_valid) {
    fail("calibration and phase outputs not aligned");
  }
  if (dut->frame_error) {
    dut_errors++;
  }

  if (!hold) {
    if (dut->pm_valid) {
      check_premult();
    }
    if (dut->cal_valid) {
      int64_t p_i = 0;
      int64_t p_q = 0;
      premultiply(signed_field(dut->cal_i, 16), signed_field(dut->cal_q, 16), signed_field(dut->phase_re, 16),
                  signed_field(dut->phase_im, 16), p_i, p_q);
      premult_queue.emplace_back(p_i, p_q);
      check_cal();
      check_phase();
    }
    if (dut->elem_valid) {
      check_element();
    }
  }
  host_sample();

  if (transfer) {
    const Sample sample = source.front();
    source.pop_front();
    if (measuring && sample.first && first_transfer_edge < 0) {
      first_transfer_edge = edge;
    }
    reference_transfer(sample);
    transfers++;
  }
}

void Bench::step() {
  drive();
  sample_edge();
  dut->clk = 1;
  settle();
  edge++;
  dut->clk = 0;
  settle();
}

void Bench::write_gain_now(int address, uint32_t value) {
  while (host_active) {
    step();
  }

  // Request the write on the coming edge
  host_write = true;
  host_address = address;
  host_data = value;
  host_active = true;
  host_request_edge = edge;
  host_read_valid = false;
  drive();
  dut->host_cal_request = 1;
  dut->host_cal_write = 1;
  dut->host_cal_address = address;
  dut->host_cal_write_data = value;
  settle();
  sample_edge();
  dut->clk = 1;
  settle();
  edge++;
  dut->clk = 0;
  settle();
  while (host_active) {
    step();
  }
}

void Bench::queue_frames(const Segment &segment) {
  for (int frame = 0; frame < segment.frames; frame++) {
    const int bin = random_below(256);
    const int zone = (frame % 5 == 4) ? 64 + random_below(64) : random_below(Zones);
    int length = 1024;
    if (segment.malformed) {
      // Stray samples, a run without any first, and a short frame
      const int stray = random_below(4);
      for (int k = 0; k < stray; k++) {
        source.push_back({random_below(4096) - 2048, random_below(4096) - 2048, false, random_below(256),
                          random_below(128)});
      }
      if (frame % 3 == 1) {
        for (int k = 0; k < 40; k++) {
          source.push_back({random_below(4096) - 2048, random_below(4096) - 2048, false, bin, zone});
        }
      }
      if (frame % 3 == 2) {
        length = 1 + random_below(1023);
      }
    }
    for (int n = 0; n < length; n++) {
      int i = random_below(4096) - 2048;
      int q = random_below(4096) - 2048;
      if (segment.extreme) {
        i = chance(50) ? -2048 : 2047;
        q = chance(50) ? -2048 : 2047;
      }
      source.push_back({i, q, n == 0, bin, zone});
    }
  }
}

bool Bench::drained() const {
  return source.empty() && expected_elements.empty() && cal_queue.empty() && phase_queue.empty() &&
         premult_queue.empty() && !host_active;
}

void Bench::run_segment(const Segment &segment) {
  std::printf("segment %s: %d frames\n", segment.name.c_str(), segment.frames);
  const long errors_before = errors;
  offer_percent = segment.offer_percent;
  hold_percent = segment.hold_percent;
  hold_burst = segment.hold_burst;
  host_percent = segment.host_percent;
  enable_gaps = segment.enable_gaps;
  enable = true;
  queue_frames(segment);

  // Close a short last frame with a first of its own, then let every word leave
  if (segment.malformed) {
    source.push_back({0, 0, true, 0, 0});
    for (int n = 1; n < 1024; n++) {
      source.push_back({random_below(4096) - 2048, random_below(4096) - 2048, false, 0, 0});
    }
  }
  long limit = edge + 200000;
  while (!source.empty() && edge < limit) {
    step();
  }
  enable_gaps = false;
  enable = true;
  hold_percent = 0;
  host_percent = 0;
  limit = edge + 2000;
  while (!drained() && edge < limit) {
    step();
  }
  for (int k = 0; k < 20; k++) {
    step();
  }
  if (!drained()) {
    fail("segment did not drain", long(source.size()), long(expected_elements.size()));
  }
  if (reference_open) {
    fail("segment left a frame open");
  } else if (dut->busy_cal || dut->busy_phase || dut->busy_premult) {
    fail("busy after the segment drained");
  }
  std::printf("segment %s: %s, %ld transfers and %ld elements so far\n", segment.name.c_str(),
              errors == errors_before ? "ok" : "FAILED", transfers, elements_checked);
}

int Bench::run() {
  reset();

  // Load the calibration table through the host port
  std::printf("loading the calibration table\n");
  for (int n = 0; n < 1024; n++) {
    const uint32_t quadrature = random_source() & 0xffff0000u;
    const uint32_t real = 8192 + random_below(8193);
    write_gain_now(n, quadrature | real);
  }
  for (int z = 0; z < Zones; z++) {
    zone_table[z] = random_source() & 0xffffff;
  }

  // Back-to-back frames without freezes measure the latency
  measuring = true;
  run_segment({"clean", 3, 100, 0, 1, 0, false, false, false});
  measuring = false;
  run_segment({"random", 8, 70, 20, 6, 30, true, false, false});
  run_segment({"backpressure", 4, 90, 5, 300, 60, false, false, false});
  run_segment({"enable", 6, 80, 10, 20, 10, false, false, true});

  // Full-scale samples with extreme gains force every saturation
  std::printf("loading extreme gains\n");
  for (int n = 0; n < 1024; n++) {
    write_gain_now(n, (random_source() & 0xffff0000u) | (chance(50) ? 0x8000u : 0x7fffu));
  }
  run_segment({"extreme", 2, 95, 10, 10, 0, false, true, false});

  if (dut_errors != reference_errors) {
    fail("frame_error pulses differ from the framing", dut_errors, reference_errors);
  }
  if (cal_saturated == 0 || premult_saturated == 0) {
    fail("saturation not reached", cal_saturated, premult_saturated);
  }
  if (host_accesses_in_hold == 0) {
    fail("no host access during a freeze");
  }
  dut->final();

  std::printf("transfers %ld, elements %ld, calibration %ld, phase %ld, premultiplier %ld\n", transfers,
              elements_checked, cal_checked, phase_checked, premult_checked);
  std::printf("frame errors %ld, host accesses %ld (%ld during a freeze, longest %ld cycles)\n", dut_errors,
              host_accesses, host_accesses_in_hold, host_longest_wait);
  std::printf("saturated calibration products %ld, premultiplier outputs %ld\n", cal_saturated, premult_saturated);
  std::printf("gains with a racing write %ld; a write requested after the transfer was used %ld times, "
              "%ld of them later than the bridge's crossing time\n",
              ambiguous_gains, late_gain_uses, late_gain_uses_after_crossing);
  std::printf("latency from the transfer edge: calibration product %ld cycles, premultiplier %ld cycles\n",
              cal_latency, premult_latency);
  if (errors != 0) {
    std::printf("front: FAIL, %ld errors\n", errors);
    return 1;
  }
  std::printf("front: PASS\n");
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  return bench.run();
}
