// SRAM wrapper assertion under a clock driven from C++
//
// The clock is a top-level input that this main sets before each evaluation, as an integrator's Verilator model of
// the chip does. "good" writes 16 rows and reads them back through the registered inputs, so every SRAM input
// changes in the time step of a rising edge and the assertion must stay silent. "bad" does the same with the
// address bypassing its register and changed half a cycle before each edge, which the assertion must report.

#include <cstdio>
#include <cstring>
#include <memory>

#include "Vwrapper_top.h"
#include "verilated.h"

namespace {

// core_clk period in picoseconds, the model's time precision
const uint64_t PERIOD = 8333;

struct Harness {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vwrapper_top> top;

  Harness(int argc, char** argv) : context(new VerilatedContext) {
    context->commandArgs(argc, argv);
    context->errorLimit(1000000);
    top.reset(new Vwrapper_top(context.get()));
    top->clk = 0;
    top->eval();
  }

  // One clock cycle: inputs are applied at the falling edge, half a period before the rising edge
  void cycle(bool enable, bool write, uint8_t address, uint64_t data) {
    context->timeInc(PERIOD / 2);
    top->clk = 0;
    top->enable = enable;
    top->write = write;
    top->address = address;
    top->wdata = data;
    top->eval();
    context->timeInc(PERIOD - PERIOD / 2);
    top->clk = 1;
    top->eval();
  }
};

uint64_t pattern(int row) {
  return (0x5A5A00000000ULL ^ (uint64_t(row) * 0x010203040506ULL)) & 0xFFFFFFFFFFFFULL;
}

}  // namespace

int main(int argc, char** argv) {
  bool bad = argc > 1 && std::strcmp(argv[1], "bad") == 0;
  Harness harness(argc, argv);
  harness.top->address_bypass = bad;

  for (int row = 0; row < 16; row++) {
    harness.cycle(true, true, uint8_t(row * 17), pattern(row));
  }

  // A read applied in one cycle is registered at its edge and performed at the next, after which its data is out
  int mismatches = 0;
  for (int row = 0; row < 18; row++) {
    bool reading = row < 16;
    harness.cycle(reading, false, uint8_t(reading ? row * 17 : 0), 0);
    if (row >= 1 && row <= 16 && harness.top->rdata != pattern(row - 1)) {
      mismatches++;
    }
  }
  harness.cycle(false, false, 0, 0);
  harness.top->final();

  int errors = harness.context->errorCount();
  std::printf("%s run: %d assertion errors, %d rows read back wrong, %.1f ns simulated\n", bad ? "bad" : "good", errors,
              mismatches, harness.context->time() / 1000.0);
  bool pass = bad ? errors > 0 : errors == 0 && mismatches == 0;
  std::printf("SRAM ASSERT %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
