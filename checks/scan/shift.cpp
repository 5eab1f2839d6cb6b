#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vtsr.h"
#include "verilated.h"

// the make rule counts the scan ports of the netlist
#ifndef SCAN_CHAINS
#error "SCAN_CHAINS must give the number of scan ports"
#endif
static const int chains = SCAN_CHAINS;
static_assert(chains <= 32, "the scan ports are driven as one 32-bit word");

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  auto top = std::make_unique<Vtsr>(context.get());

  std::vector<int> lengths;
  for (int index = 1; index < argc && argv[index][0] != '+'; index++) {
    lengths.push_back(std::atoi(argv[index]));
  }
  if (lengths.size() != chains) {
    std::fprintf(stderr, "scan: %zu chain lengths given, %d wanted\n", lengths.size(), chains);
    return 2;
  }
  int longest = 0;
  for (int length : lengths) {
    longest = length > longest ? length : longest;
  }

  // shift mode with resets held inactive
  top->scan_en = 1;
  top->test_mode = 1;
  top->core_rst_n = 1;
  top->s_axi_aresetn = 1;
  top->radio_rst_n = 1;
  top->core_clk = 0;
  top->s_axi_aclk = 0;
  top->radio_clk = 0;
  top->eval();

  // a 16-bit LFSR per chain, each with its own seed
  const int cycles = longest + 256;
  std::vector<std::vector<uint8_t>> shifted_in(chains, std::vector<uint8_t>(cycles));
  std::vector<std::vector<uint8_t>> shifted_out(chains, std::vector<uint8_t>(cycles));
  std::vector<uint16_t> state(chains);
  for (int chain = 0; chain < chains; chain++) {
    state[chain] = 0xace1u + 977u * chain;
  }
  for (int cycle = 0; cycle < cycles; cycle++) {
    uint32_t inputs = 0;
    for (int chain = 0; chain < chains; chain++) {
      uint16_t bit = ((state[chain] >> 0) ^ (state[chain] >> 2) ^ (state[chain] >> 3) ^ (state[chain] >> 5)) & 1u;
      state[chain] = (state[chain] >> 1) | (bit << 15);
      shifted_in[chain][cycle] = bit;
      inputs |= uint32_t(bit) << chain;
    }
    top->scan_in = inputs;
    top->eval();
    for (int chain = 0; chain < chains; chain++) {
      shifted_out[chain][cycle] = (top->scan_out >> chain) & 1u;
    }
    top->core_clk = 1;
    top->s_axi_aclk = 1;
    top->radio_clk = 1;
    top->eval();
    top->core_clk = 0;
    top->s_axi_aclk = 0;
    top->radio_clk = 0;
    top->eval();
  }

  // chain of length L gives out the bit shifted in L cycles before
  int failures = 0;
  for (int chain = 0; chain < chains; chain++) {
    int length = lengths[chain];
    int mismatches = 0;
    int first = -1;
    for (int cycle = length; cycle < cycles; cycle++) {
      if (shifted_out[chain][cycle] != shifted_in[chain][cycle - length]) {
        if (first < 0) {
          first = cycle;
        }
        mismatches++;
      }
    }
    if (mismatches) {
      std::printf("FAIL chain %d of %d flops: %d of %d bits wrong, first at cycle %d\n", chain, length, mismatches,
                  cycles - length, first);
      failures++;
    } else {
      std::printf("chain %d of %d flops: %d bits passed\n", chain, length, cycles - length);
    }
  }
  top->final();
  return failures ? 1 : 0;
}
