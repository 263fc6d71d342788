// Clock for saturated_count_tb, which has no delays of its own
#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vsaturated_count_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  const auto top = std::make_unique<Vsaturated_count_tb>(context.get());

  // 2^32 + 2 pulses and the accesses around them take just over 2^32 cycles
  const uint64_t limit = (uint64_t{1} << 32) + 10000;
  uint64_t cycles = 0;
  top->clk = 0;
  top->eval();
  while (!context->gotFinish() && cycles < limit) {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    cycles++;
  }
  top->final();
  if (!context->gotFinish()) {
    std::printf("BENCH FAIL: no end after %llu cycles\n", static_cast<unsigned long long>(cycles));
    return 1;
  }
  return 0;
}
