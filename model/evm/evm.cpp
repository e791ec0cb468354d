#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "../src/arith.h"
#include "../src/section.h"
#include "../src/stimulus.h"

using namespace dlrp;

namespace {

// Error of one block (a PRB of one layer or one antenna), relative to its own power
struct Blocks {
  std::vector<double> ratios;

  void add(double error_power, double reference_power) {
    if (reference_power > 0) ratios.push_back(error_power / reference_power);
  }

  double rms_percent() const {
    double sum = 0;
    for (double r : ratios) sum += r;
    return 100.0 * std::sqrt(sum / double(ratios.size()));
  }

  double percentile_percent(double q) const {
    std::vector<double> sorted = ratios;
    std::sort(sorted.begin(), sorted.end());
    return 100.0 * std::sqrt(sorted[size_t(q * double(sorted.size() - 1))]);
  }

  double worst_percent() const { return 100.0 * std::sqrt(*std::max_element(ratios.begin(), ratios.end())); }
};

double db(double percent) { return 20.0 * std::log10(percent / 100.0); }

void row(const char* name, const Blocks& b) {
  std::printf("| %-40s | %9zu | %7.3f %% (%6.1f dB) | %7.3f %% | %7.3f %% |\n", name, b.ratios.size(), b.rms_percent(),
              db(b.rms_percent()), b.percentile_percent(0.99), b.worst_percent());
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t seed = 1;
  int symbols = 200;
  int shift = 15;
  int nprb = kCarrierPrbs;
  for (int i = 1; i + 1 < argc; i += 2) {
    const std::string arg = argv[i];
    if (arg == "--seed") seed = std::strtoull(argv[i + 1], nullptr, 10);
    else if (arg == "--symbols") symbols = std::atoi(argv[i + 1]);
    else if (arg == "--shift") shift = std::atoi(argv[i + 1]);
    else if (arg == "--nprb") nprb = std::atoi(argv[i + 1]);
    else {
      std::fprintf(stderr, "usage: evm [--seed N] [--symbols N] [--shift S] [--nprb N]\n");
      return 2;
    }
  }
  if (nprb < 1 || nprb > kCarrierPrbs || symbols < 1) {
    std::fprintf(stderr, "evm: --nprb must be 1 to %d and --symbols at least 1\n", kCarrierPrbs);
    return 2;
  }

  const Stimulus stimulus(seed);
  Blocks input[3], input_all, precode, compression, end_to_end;
  Blocks by_exponent[8][3];
  std::vector<long> input_exponents(8), output_exponents(8);
  long saturated = 0, outputs = 0;
  const double gain = std::ldexp(1.0, 15 - shift);

  for (int64_t k = 0; k < symbols; ++k) {
    const int64_t slot = k / 14;
    for (int prb = 0; prb < nprb; ++prb) {
      const int g = prb / 4;
      const FloatWeights w_float = stimulus.float_weights(slot, g);
      const WeightMatrix w = stimulus.weights(slot, g);

      // INPUT COMPRESSION
      LayerPrbs layers;
      std::array<PrbValues, kLayers> x{};
      for (int l = 0; l < kLayers; ++l) {
        const PrbValues x16 = quantize(stimulus.ideal_prb(k, l, prb, Level::Normal));
        layers[l] = compress_prb(x16);
        x[l] = decompress_prb(layers[l]);
        ++input_exponents[size_t(layers[l].exponent)];
        double e = 0, p = 0;
        for (int i = 0; i < kPrbValues; ++i) {
          e += double(x[l][i] - x16[i]) * double(x[l][i] - x16[i]);
          p += double(x16[i]) * double(x16[i]);
        }
        input[int(Stimulus::modulation_of(l))].add(e, p);
        input_all.add(e, p);
      }

      // PRECODE AND OUTPUT COMPRESSION
      const auto y16 = precode_prb(layers, w, shift);
      for (int a = 0; a < kAntennas; ++a) {
        const BfpPrb out = compress_prb(y16[a]);
        const PrbValues yc = decompress_prb(out);
        ++output_exponents[size_t(out.exponent)];

        double e_pre = 0, e_comp = 0, e_all = 0, p_ref = 0, p16 = 0;
        for (int s = 0; s < kSubcarriers; ++s) {
          double re = 0, im = 0;
          for (int l = 0; l < kLayers; ++l) {
            re += w_float[a][l].re * x[l][2 * s] - w_float[a][l].im * x[l][2 * s + 1];
            im += w_float[a][l].re * x[l][2 * s + 1] + w_float[a][l].im * x[l][2 * s];
          }
          const double ref[2] = {re * gain, im * gain};
          for (int c = 0; c < 2; ++c) {
            const double v16 = y16[a][2 * s + c];
            const double vc = yc[2 * s + c];
            if (v16 == 32767 || v16 == -32768) ++saturated;
            ++outputs;
            e_pre += (v16 - ref[c]) * (v16 - ref[c]);
            e_comp += (vc - v16) * (vc - v16);
            e_all += (vc - ref[c]) * (vc - ref[c]);
            p_ref += ref[c] * ref[c];
            p16 += v16 * v16;
          }
        }
        precode.add(e_pre, p_ref);
        compression.add(e_comp, p16);
        end_to_end.add(e_all, p_ref);
        by_exponent[out.exponent][0].add(e_pre, p_ref);
        by_exponent[out.exponent][1].add(e_comp, p16);
        by_exponent[out.exponent][2].add(e_all, p_ref);
      }
    }
  }

  std::printf("seed %llu, %d symbols of %d PRBs, 8 layers, 16 antennas, PRECODE_SHIFT %d\n\n",
              (unsigned long long)seed, symbols, nprb, shift);
  std::printf("| %-40s | %9s | %-22s | %9s | %9s |\n", "Measure", "Blocks", "RMS EVM", "99th pct", "Worst");
  std::printf("|%s|%s|%s|%s|%s|\n", std::string(42, '-').c_str(), std::string(11, '-').c_str(),
              std::string(24, '-').c_str(), std::string(11, '-').c_str(), std::string(11, '-').c_str());
  row("input BFP, 64QAM layers", input[int(Modulation::Qam64)]);
  row("input BFP, 16QAM layers", input[int(Modulation::Qam16)]);
  row("input BFP, QPSK layers", input[int(Modulation::Qpsk)]);
  row("input BFP, all layers", input_all);
  row("precode output (16 bit) vs double", precode);
  row("output compression (9-bit BFP) vs 16 bit", compression);
  row("link output vs double", end_to_end);

  std::printf("\n| Output exponent | Blocks | Precode vs double | Compression | Link output vs double |\n");
  std::printf("|-----------------|--------|-------------------|-------------|-----------------------|\n");
  for (int e = 0; e < 8; ++e) {
    if (by_exponent[e][0].ratios.empty()) continue;
    std::printf("| %15d | %6zu | %15.3f %% | %9.3f %% | %19.3f %% |\n", e, by_exponent[e][0].ratios.size(),
                by_exponent[e][0].rms_percent(), by_exponent[e][1].rms_percent(), by_exponent[e][2].rms_percent());
  }

  auto histogram = [](const char* name, const std::vector<long>& h) {
    long total = 0;
    for (long n : h) total += n;
    std::printf("%s exponents:", name);
    for (size_t e = 0; e < h.size(); ++e) std::printf(" %zu:%.1f%%", e, 100.0 * double(h[e]) / double(total));
    std::printf("\n");
  };
  std::printf("\n");
  histogram("input ", input_exponents);
  histogram("output", output_exponents);
  std::printf("saturated precoder outputs: %ld of %ld\n", saturated, outputs);
  return 0;
}
