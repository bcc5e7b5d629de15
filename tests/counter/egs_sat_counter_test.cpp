// Test of the 32-bit saturating event counter (rtl/egs_sat_counter.sv)
//
// The partition's and the top's benches cannot bring a counter near its high
// bits or its saturation from the ports: that takes up to 2^32 events. This
// test drives the counter on its own and compares its output with an exact
// model at every edge: it must rise by one at each event, hold without one,
// stop at 0xFFFF_FFFF and stay there, and clear on reset, also when an event
// comes with the reset.
//
//   counter_test preset   the counter register is preset through Verilator's
//                         public access below every carry into bits 1 to 31,
//                         below saturation, and at 4,096 random values, and
//                         counts from there (well under a second)
//   counter_test full     counts from reset through all 2^32 values into
//                         saturation and 1,000 events past it, one cycle in
//                         eight without an event (about 4.9 x 10^9 cycles,
//                         a few minutes)
//
// Prints COUNTER PASS, or COUNTER FAIL with the first difference.
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vegs_sat_counter.h"
#include "Vegs_sat_counter___024root.h"
#include "verilated.h"

namespace {

const uint64_t kSaturated = 0xFFFFFFFFull;

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : dut_(new Vegs_sat_counter(context)) {}
  ~Bench() { dut_->final(); }

  void edge(bool event) {
    dut_->event_in = event;
    dut_->clk = 0;
    dut_->eval();
    dut_->clk = 1;
    dut_->eval();
    cycle_++;
  }

  void preset(uint32_t value) {
    dut_->rootp->egs_sat_counter__DOT__count = value;
    dut_->clk = 0;
    dut_->eval();
  }

  void reset(bool event) {
    dut_->rst_n = 0;
    edge(event);
    dut_->rst_n = 1;
  }

  bool expect(const char* what, uint64_t expected) {
    if (dut_->count == expected) return true;
    std::printf("COUNTER FAIL: %s at cycle %llu: count 0x%08x, expected 0x%08llx\n", what,
                static_cast<unsigned long long>(cycle_), static_cast<unsigned>(dut_->count),
                static_cast<unsigned long long>(expected));
    return false;
  }

  // Events from the model's value: true if every edge matched
  bool run(uint64_t expected, uint64_t cycles, uint32_t pattern) {
    for (uint64_t i = 0; i < cycles; i++) {
      bool event = (pattern >> (i & 31)) & 1;
      edge(event);
      if (event && expected < kSaturated) expected++;
      if (!expect("count", expected)) return false;
    }
    return true;
  }

  uint64_t cycles() const { return cycle_; }

 private:
  std::unique_ptr<Vegs_sat_counter> dut_;
  uint64_t cycle_ = 0;
};

bool reset_checks(Bench& bench) {
  bench.reset(true);
  if (!bench.expect("reset with an event", 0)) return false;
  bench.reset(false);
  if (!bench.expect("reset", 0)) return false;
  return bench.run(0, 4, 0);
}

bool preset_test(Bench& bench) {
  // Below each carry: from 2^k - 3, five events cross into bit k
  for (int bit = 2; bit < 32; bit++) {
    uint64_t start = (1ull << bit) - 3;
    bench.preset(static_cast<uint32_t>(start));
    if (!bench.expect("preset", start)) return false;
    if (!bench.run(start, 8, 0xDFu)) return false;
  }
  // Into saturation, past it and idle there
  bench.preset(0xFFFFFFF0u);
  if (!bench.run(0xFFFFFFF0ull, 64, 0xFFFFFFFFu)) return false;
  if (!bench.run(kSaturated, 32, 0x0F0F0F0Fu)) return false;
  if (!bench.expect("saturated", kSaturated)) return false;
  // Reset from saturation, with an event in the reset cycle
  bench.reset(true);
  if (!bench.expect("reset from saturation", 0)) return false;
  if (!bench.run(0, 3, 0x5u)) return false;
  // Random values and event patterns (fixed seed)
  uint64_t state = 0x2545F4914F6CDD1Dull;
  for (int i = 0; i < 4096; i++) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    uint32_t start = static_cast<uint32_t>(state);
    if (i % 4 == 0) start |= 0xFFFFFF00u;  // a quarter near saturation
    bench.preset(start);
    if (!bench.run(start, 300, static_cast<uint32_t>(state >> 32) | 1u)) return false;
  }
  return true;
}

bool full_test(Bench& bench) {
  uint64_t expected = 0;
  uint64_t past = 0;
  unsigned phase = 0;
  while (past < 1000) {
    bool event = (phase++ & 7) != 5;
    bench.edge(event);
    if (event) {
      if (expected < kSaturated) {
        expected++;
      } else {
        past++;
      }
    }
    if (!bench.expect("count", expected)) return false;
  }
  bench.reset(true);
  return bench.expect("reset from saturation", 0);
}

}  // namespace

int main(int argc, char** argv) {
  const char* mode = argc > 1 ? argv[1] : "";
  bool full = std::strcmp(mode, "full") == 0;
  if (!full && std::strcmp(mode, "preset") != 0) {
    std::printf("COUNTER FAIL: usage: counter_test preset|full\n");
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  bool passed;
  uint64_t cycles;
  {
    Bench bench(context.get());
    passed = reset_checks(bench) && (full ? full_test(bench) : preset_test(bench));
    cycles = bench.cycles();
  }
  if (!passed) return 1;
  std::printf("COUNTER %s: %llu cycles\n", mode, static_cast<unsigned long long>(cycles));
  std::printf("COUNTER PASS\n");
  return 0;
}
