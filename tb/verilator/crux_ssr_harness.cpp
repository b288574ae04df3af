// ---------------------------------------------------------------------------
// crux_ssr_harness.cpp : register port write and read-back of FX
// ---------------------------------------------------------------------------

#include <algorithm>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcrux_ssr.h"
#include "verilated.h"

namespace {

// times in ps
constexpr uint64_t core_half        = 588;
constexpr uint64_t reg_half         = 2500;
constexpr uint64_t reset_hold       = 40000;
constexpr uint64_t never            = std::numeric_limits<uint64_t>::max();

// bounds
constexpr int      ready_cycles     = 1000;
constexpr int      handshake_cycles = 200;

// register map
constexpr uint8_t  fx_address       = 0x0C;
constexpr uint32_t fx_value         = 0x1000;

enum class Edge { core_rise, reg_fall };

class Bench {
 public:
  explicit Bench(uint32_t seed);
  ~Bench() { model->final(); }

  bool run(std::string& failure);

 private:
  bool advance(uint64_t limit = never);
  bool wait_edge(Edge edge);
  bool reset(std::string& failure);
  bool access(const char* name, bool write, uint32_t wdata, uint32_t& rdata,
              std::string& failure);
  std::string stopped(const char* step) const;

  uint32_t                          seed;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vcrux_ssr>        model;
  uint64_t                          core_next;
  uint64_t                          reg_next;
  bool                              core_rose = false;
  bool                              reg_fell  = false;
};

Bench::Bench(uint32_t seed) : seed(seed), context(new VerilatedContext) {
  std::mt19937 random(seed);
  core_next = std::uniform_int_distribution<uint64_t>(1, 2 * core_half)(random);
  reg_next  = std::uniform_int_distribution<uint64_t>(1, 2 * reg_half)(random);
  std::printf("seed %" PRIu32 ": core_clk first edge %" PRIu64 " ps, reg_clk first edge %" PRIu64 " ps\n",
              seed, core_next, reg_next);

  // A failed assertion or $stop then sets gotError and returns instead of
  // calling exit(1), so that the run still ends on a verdict line.
  context->fatalOnError(false);
  model.reset(new Vcrux_ssr(context.get(), "crux_ssr"));

  model->core_clk     = 0;
  model->reg_clk      = 0;
  model->core_rst_n   = 0;
  model->reg_rst_n    = 0;
  model->surfel_valid = 0;
  for (auto& word : model->surfel_data.m_storage) word = 0;
  model->pixel_ready  = 1;
  model->reg_req      = 0;
  model->reg_write    = 0;
  model->reg_addr     = 0;
  model->reg_wdata    = 0;
  model->test_mode    = 0;
  model->scan_en      = 0;
  for (auto& word : model->scan_in.m_storage) word = 0;
  context->time(0);
  model->eval();
}

// Moves to the next clock edge, timed event or limit; false once stopped
bool Bench::advance(uint64_t limit) {
  uint64_t next = std::min({core_next, reg_next, limit});
  if (model->eventsPending()) next = std::min(next, model->nextTimeSlot());
  context->time(next);

  core_rose = reg_fell = false;
  if (next == core_next) {
    model->core_clk = !model->core_clk;
    core_rose       = model->core_clk;
    core_next      += core_half;
  }
  if (next == reg_next) {
    model->reg_clk = !model->reg_clk;
    reg_fell       = !model->reg_clk;
    reg_next      += reg_half;
  }
  model->eval();
  return !context->gotFinish() && !context->gotError();
}

bool Bench::wait_edge(Edge edge) {
  for (;;) {
    if (!advance()) return false;
    if (edge == Edge::core_rise && core_rose) return true;
    if (edge == Edge::reg_fall && reg_fell) return true;
  }
}

std::string Bench::stopped(const char* step) const {
  return std::string(context->gotError() ? "assertion failure or $stop" : "$finish")
         + " at " + std::to_string(context->time()) + " ps in " + step;
}

bool Bench::reset(std::string& failure) {
  // reset hold
  const uint64_t release = std::max(core_next, reg_next) + reset_hold;
  while (context->time() < release) {
    if (!advance(release)) { failure = stopped("reset"); return false; }
  }
  model->core_rst_n = 1;
  model->reg_rst_n  = 1;
  model->eval();

  // clear sweep
  for (int cycle = 0; cycle < ready_cycles; ++cycle) {
    if (!wait_edge(Edge::core_rise)) { failure = stopped("wait for surfel_ready"); return false; }
    if (model->surfel_ready) {
      std::printf("seed %" PRIu32 ": surfel_ready at %" PRIu64 " ps\n", seed, context->time());
      return true;
    }
  }
  failure = "surfel_ready low " + std::to_string(ready_cycles) + " core_clk cycles after reset";
  return false;
}

// Host side of the four-phase handshake, driven and sampled at falling
// edges of reg_clk, half a cycle away from the port's registers.
bool Bench::access(const char* name, bool write, uint32_t wdata, uint32_t& rdata,
                   std::string& failure) {
  const std::string step = std::string(name) + " FX";

  // request
  if (!wait_edge(Edge::reg_fall)) { failure = stopped(step.c_str()); return false; }
  model->reg_req   = 1;
  model->reg_write = write;
  model->reg_addr  = fx_address;
  model->reg_wdata = wdata;
  model->eval();

  // acknowledge
  bool acked = false;
  for (int cycle = 0; cycle < handshake_cycles && !acked; ++cycle) {
    if (!wait_edge(Edge::reg_fall)) { failure = stopped(step.c_str()); return false; }
    acked = model->reg_ack;
  }
  if (!acked) {
    failure = "no reg_ack to " + step + " in " + std::to_string(handshake_cycles) + " reg_clk cycles";
    return false;
  }
  rdata = model->reg_rdata;
  std::printf("seed %" PRIu32 ": %s acknowledged at %" PRIu64 " ps, reg_rdata 0x%08" PRIx32 "\n",
              seed, step.c_str(), context->time(), rdata);

  // release
  model->reg_req = 0;
  model->eval();
  for (int cycle = 0; cycle < handshake_cycles && model->reg_ack; ++cycle) {
    if (!wait_edge(Edge::reg_fall)) { failure = stopped(step.c_str()); return false; }
  }
  if (model->reg_ack) {
    failure = "reg_ack held after " + step + " for " + std::to_string(handshake_cycles) + " reg_clk cycles";
    return false;
  }
  return true;
}

bool Bench::run(std::string& failure) {
  if (context->timeprecision() != -12) {
    failure = "model time precision is not 1 ps";
    return false;
  }
  if (!reset(failure)) return false;

  uint32_t rdata = 0;
  if (!access("write", true, fx_value, rdata, failure)) return false;
  if (!access("read", false, 0, rdata, failure)) return false;
  if (rdata != fx_value) {
    char text[64];
    std::snprintf(text, sizeof text, "FX read 0x%08" PRIx32 ", wrote 0x%08" PRIx32, rdata, fx_value);
    failure = text;
    return false;
  }

  // The evals after input changes are not checked on their own
  if (context->gotError() || context->gotFinish()) {
    failure = stopped("read FX");
    return false;
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  // seeds
  std::vector<uint32_t> seeds;
  for (int i = 1; i < argc; ++i) seeds.push_back(static_cast<uint32_t>(std::strtoul(argv[i], nullptr, 0)));
  if (seeds.empty()) seeds = {1, 2, 3};

  std::string first_failure;
  for (uint32_t seed : seeds) {
    std::string failure;
    bool passed;
    {
      Bench bench(seed);
      passed = bench.run(failure);
    }
    if (passed) {
      std::printf("seed %" PRIu32 ": pass\n", seed);
    } else {
      std::printf("seed %" PRIu32 ": fail, %s\n", seed, failure.c_str());
      if (first_failure.empty()) first_failure = "seed " + std::to_string(seed) + ": " + failure;
    }
    std::fflush(stdout);
  }

  if (first_failure.empty()) {
    std::printf("VERILATOR_CPP PASS\n");
    return 0;
  }
  std::printf("VERILATOR_CPP FAIL %s\n", first_failure.c_str());
  return 1;
}
