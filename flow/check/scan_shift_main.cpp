// Verilator driver: one stimulus line in, one scan_out line out per shift cycle
#include <cstdio>
#include <cstdint>
#include <fstream>
#include <string>

#include "Vscan.h"
#include "verilated.h"

int main(int argc, char** argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: Vscan STIMULUS RESPONSE\n");
        return 2;
    }
    Verilated::commandArgs(argc, argv);
    std::ifstream stimulus(argv[1]);
    std::ofstream response(argv[2]);
    if (!stimulus || !response) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    Vscan top;
    top.clk = 0;
    top.scan_in = 0;
    top.eval();

    std::string line;
    long cycles = 0;
    while (std::getline(stimulus, line)) {
        if (line.size() != CHAINS) {
            std::fprintf(stderr, "stimulus line %ld has %zu bits\n", cycles + 1, line.size());
            return 2;
        }

        // Chain c is character c of the line.
        uint64_t value = 0;
        for (int chain = 0; chain < CHAINS; ++chain) {
            if (line[chain] == '1') value |= uint64_t(1) << chain;
        }
        top.clk = 0;
        top.scan_in = value;
        top.eval();

        // scan_out is sampled before the edge that takes this cycle's scan_in.
        uint64_t out = top.scan_out;
        std::string bits(CHAINS, '0');
        for (int chain = 0; chain < CHAINS; ++chain) {
            if ((out >> chain) & 1) bits[chain] = '1';
        }
        response << bits << '\n';

        top.clk = 1;
        top.eval();
        ++cycles;
    }
    top.final();
    response.close();
    std::printf("%ld shift cycles\n", cycles);
    return response ? 0 : 1;
}
