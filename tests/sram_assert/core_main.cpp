// sfe_core under a C++ main, with every clock and input set before each evaluation
//
// The SRAM wrapper and the units in front of the SRAMs assert that their SRAM inputs, and the inputs of the
// registers that drive them, change only in the time step of a rising edge of core_clk. Here those time steps come
// from this main rather than from the SystemVerilog scheduler. The run writes both halves of a row of every SRAM over
// SPI and reads them back, then lets rst_n fall in 4 ns steps across the cycles after the request point of a table
// write that puts back what its row holds, and starts BIST and cuts it with rst_n. It passes when no assertion
// fails and every row reads back as written.

#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "Vsfe_core.h"
#include "verilated.h"

namespace {

// Times in picoseconds, the model's time precision
const uint64_t CORE_PERIOD = 8333;
const uint64_t REF_PERIOD = 20000;
const uint64_t SPI_PERIOD = 100000;
const uint64_t SPI_GAP = 200000;
const uint64_t RESET_LENGTH = 400000;
const uint64_t RESET_TO_SPI = 50000;

struct Core {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vsfe_core> top;
  uint64_t now = 0;
  uint64_t core_edge = 0;
  uint64_t ref_edge = 0;

  Core(int argc, char** argv) : context(new VerilatedContext) {
    context->commandArgs(argc, argv);
    context->errorLimit(1000000);
    top.reset(new Vsfe_core(context.get()));
    top->core_clk = 0;
    top->ref_clk = 0;
    top->rst_n = 1;
    top->spi_sck = 0;
    top->spi_cs_n = 0;
    top->spi_mosi = 0;
    top->test_mode = 0;
    top->scan_en = 0;
    top->scan_in = 0;
    top->eval();
  }

  // rst_n falls at this time if it is set, in a time step of its own
  uint64_t reset_fall = UINT64_MAX;

  // Clock edges and a pending fall of rst_n up to time, each evaluated in a time step of its own, then the time
  void advance(uint64_t time) {
    while (true) {
      uint64_t core_next = (core_edge + 1) * CORE_PERIOD / 2;
      uint64_t ref_next = (ref_edge + 1) * REF_PERIOD / 2;
      uint64_t next = core_next < ref_next ? core_next : ref_next;
      next = reset_fall < next ? reset_fall : next;
      if (next > time) {
        break;
      }
      context->time(next);
      now = next;
      if (reset_fall == next) {
        top->rst_n = 0;
        reset_fall = UINT64_MAX;
      }
      if (core_next == next) {
        core_edge++;
        top->core_clk = core_edge % 2;
      }
      if (ref_next == next) {
        ref_edge++;
        top->ref_clk = ref_edge % 2;
      }
      top->eval();
    }
    if (time > now) {
      context->time(time);
      now = time;
      top->eval();
    }
  }

  void wait(uint64_t length) { advance(now + length); }

  void set_rst_n(bool level) {
    top->rst_n = level;
    top->eval();
  }

  // One 64-bit transaction, mode 0, MSB first. With reset_delay, rst_n falls that long after the rising edge of
  // spi_sck that samples bit 56, the request point of a write.
  uint64_t transfer(uint64_t mosi, int64_t reset_delay = -1) {
    uint64_t miso = 0;
    top->spi_cs_n = 0;
    for (int bit = 63; bit >= 0; bit--) {
      top->spi_mosi = (mosi >> bit) & 1;
      top->eval();
      wait(SPI_PERIOD / 2);
      top->spi_sck = 1;
      top->eval();
      miso = (miso << 1) | top->spi_miso;
      if (bit == 8 && reset_delay >= 0) {
        reset_fall = now + uint64_t(reset_delay);
      }
      wait(SPI_PERIOD / 2);
      top->spi_sck = 0;
      top->eval();
    }
    wait(SPI_PERIOD / 2);
    top->spi_cs_n = 1;
    top->spi_mosi = 0;
    top->eval();
    wait(SPI_GAP);
    return miso;
  }

  bool write(uint16_t address, uint32_t data) {
    uint64_t miso = transfer((uint64_t(0x02) << 56) | (uint64_t(address) << 40) | (uint64_t(data) << 8));
    return (miso & 0xFF) == 0xA5;
  }

  uint32_t read(uint16_t address) {
    return uint32_t(transfer((uint64_t(0x03) << 56) | (uint64_t(address) << 40)));
  }

  void reset_pulse() {
    set_rst_n(false);
    wait(RESET_LENGTH);
    set_rst_n(true);
    wait(RESET_TO_SPI);
  }
};

struct Row {
  const char* table;
  uint16_t address;
  uint32_t low;
  uint32_t high;
};

}  // namespace

int main(int argc, char** argv) {
  Core core(argc, argv);
  int failures = 0;

  // rst_n and spi_cs_n start inactive and fall, so that every flop clears on an edge of its reset
  core.advance(1000);
  core.set_rst_n(false);
  core.advance(2000);
  core.top->spi_cs_n = 1;
  core.top->eval();
  core.wait(RESET_LENGTH);
  core.set_rst_n(true);
  core.wait(RESET_TO_SPI);

  // One row of each SRAM; CONTROL holds the core and the ports in soft reset after rst_n, which opens the tables to SPI
  std::vector<Row> rows = {
      {"filter", 0x0800 + 2 * 37, 0x13579BDF, 0x8ACE0246},
      {"tmpl0", 0x1000 + 2 * 5, 0x11223344, 0x55667788},
      {"tmpl1", 0x1000 + 2 * 517, 0x99AABBCC, 0xDDEEFF00},
      {"subscr", 0x1800 + 2 * 61, 0xCAFEF00D, 0x0000BEEF},
      {"conn_key", 0x2000 + 2 * 200, 0x0A000107, 0xC3B40021},
      {"conn_state", 0x2400 + 2 * 200, 0x10000001, 0x20000002},
  };
  for (int row = 0; row < 4; row++) {
    rows.push_back({"reasm", uint16_t(0x4000 + 2 * (64 + row)), 0x5A5A0000u | row, 0xA5A50000u | row});
  }

  for (const Row& row : rows) {
    if (!core.write(row.address, row.low) || !core.write(row.address + 1, row.high)) {
      std::printf("%s row write at 0x%04x not acknowledged\n", row.table, row.address);
      failures++;
    }
  }

  auto check = [&](const char* when) {
    for (const Row& row : rows) {
      uint32_t low = core.read(row.address);
      uint32_t high = core.read(row.address + 1);
      if (low != row.low || high != row.high) {
        std::printf("%s: %s row 0x%04x reads 0x%08x 0x%08x, expected 0x%08x 0x%08x\n", when, row.table, row.address,
                    low, high, row.low, row.high);
        failures++;
      }
    }
  };
  check("after loading");

  // rst_n across a table write of each SRAM, in 4 ns steps from 16 to 60 ns after the request point, which brings
  // the core_clk resets to every cycle of the write's way into its SRAM. The write puts back what its row holds.
  for (const Row& row : rows) {
    for (int64_t delay = 16000; delay <= 60000; delay += 4000) {
      core.transfer((uint64_t(0x02) << 56) | (uint64_t(row.address) << 40) | (uint64_t(row.low) << 8), delay);
      core.set_rst_n(true);
      core.wait(RESET_TO_SPI);
    }
  }
  check("after rst_n across table writes");

  // BIST cut by rst_n. The rows under test are then unknown, and nothing reads them.
  core.write(0x0020, 1);
  core.wait(3000000);
  core.reset_pulse();
  core.top->final();

  int errors = core.context->errorCount();
  std::printf("core run: %d assertion errors, %d read-back failures, %.1f us simulated\n", errors, failures,
              core.now / 1e6);
  bool pass = errors == 0 && failures == 0;
  std::printf("SRAM ASSERT %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
