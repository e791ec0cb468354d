#include <cmath>

#include "../src/arrival.h"
#include "../src/image.h"
#include "../src/stimulus.h"
#include "check.h"

using namespace dlrp;

namespace {

const MacAddress kDestination = {2, 0, 0, 0, 0, 1};
const MacAddress kSource = {2, 0, 0, 0, 0, 2};

// Symbol 10 with layers l and l + 4 on port l, the lower half of layer l + 4 last on every port
struct Burst {
  ImageConfig config;
  Stimulus stimulus{7};
  std::vector<PortFrame> frames;

  Burst() {
    config.timebase.output_offset = int(Timebase::symbol_start_tick(6) - 150);
    config.timebase.pps_ns = 100000.0;
    config.timebase.frame_load = 17;
    const double gap = config.timebase.frame_end_ns(7, kCarrierPrbs);
    config.buffer_clear = {gap + 400.0, gap + 6000.0};
    config.word_clear = {gap + 400.0, gap + 6000.0};
    config.last_marker = 12;
    const double end = config.timebase.frame_end_ns(12, kCarrierPrbs);
    config.snapshot = {end + 500.0, end + 1000.0};
  }

  std::vector<uint8_t> wire(const std::vector<uint8_t>& payload) const {
    return with_preamble(ethernet_frame(kDestination, kSource, kSectionEtherType, payload));
  }

  std::vector<uint8_t> data(int layer, int start, int count) const {
    const Timebase& tb = config.timebase;
    DataSection s;
    s.frame = tb.frame_of(10);
    s.slot = Timebase::slot_of(10);
    s.symbol = Timebase::symbol_of(10);
    s.layer = layer;
    s.start_prb = start;
    for (int p = start; p < start + count; ++p) s.prbs.push_back(stimulus.data_prb(10, layer, p, Level::Normal));
    return wire(encode_data_section(s));
  }

  void build(double end) {
    const Timebase& tb = config.timebase;
    for (int g = 0; g < 14; ++g) {
      WeightSection w;
      w.frame = tb.frame_of(0);
      w.slot = 0;
      w.group = g;
      w.weights = stimulus.weights(0, g);
      frames.push_back(
          PortFrame{g % kPorts, tb.marker_ns(6) + 2500.0 + 2000.0 * g, wire(encode_weight_section(w)), false, "weights"});
    }

    for (int port = 0; port < kPorts; ++port) {
      const std::vector<uint8_t> order[4] = {data(port, 28, 28), data(port + 4, 28, 28), data(port, 0, 28),
                                             data(port + 4, 0, 28)};
      double next_end = end;
      for (int i = 3; i >= 0; --i) {
        const double start = next_end - frame_duration_ns(order[i].size(), 0.0);
        frames.push_back(PortFrame{port, start, order[i], i == 3, "burst", i == 3});
        next_end = start - 400.0;
      }
    }
  }
};

}  // namespace

TEST(burst_ready_bound_adds_up) {
  CHECK(kCommitReceiveClocks * kReceiveClockNs == 32.0);
  CHECK_EQ(kFirstPrbClocks + kLaneRotationClocks + 3 * kBurstPrbClocks + kCompletionClocks + kIssueClocks, 84);
  CHECK(std::fabs(burst_ready_ns() - (32.0 + 84 * 1e3 / 92.16)) < 1e-9);
  CHECK(std::fabs(burst_ready_ns() - 943.46) < 0.01);
  CHECK(std::fabs(burst_prb_ready_ns(3) - burst_prb_ready_ns(0) - 24 * 1e3 / 92.16) < 1e-9);

  Timebase tb;
  tb.output_offset = 6442;
  tb.pps_ns = 100000.0;
  const double before_marker = tb.marker_ns(20) - latest_burst_end_ns(tb, 20);
  CHECK(std::fabs(before_marker - (380 * tb.word_ns() + burst_ready_ns())) < 1e-6);
  CHECK(std::fabs(before_marker - 4035.9) < 0.1);
}

TEST(array_bars_at_both_carriers) {
  CHECK_EQ(steady_spacing_bar(14), 234);
  CHECK_EQ(steady_spacing_bar(13), 252);
  CHECK_EQ(burst_spacing_bound(14, 0.0), 235);
  CHECK_EQ(burst_spacing_bound(13, 0.0), 236);
  CHECK(burst_slack_words(13, 234, 0.0) == 27.0);
  CHECK(burst_slack_words(13, 235, 0.0) >= kFramerLeadWords);
  CHECK(burst_slack_words(13, 236, 0.0) < kFramerLeadWords);
  CHECK(burst_slack_words(0, 192, 0.0) == 144.0);
  CHECK(burst_slack_words(13, 192, 0.0) == 573.0);
}

TEST(burst_at_the_latest_arrival_is_precoded_in_both_runs) {
  Burst b;
  b.build(latest_burst_end_ns(b.config.timebase, 10));
  const ImageResult fast = run_image(b.config, b.frames, {}, fast_latency());
  const ImageResult slow = run_image(b.config, b.frames, {}, slow_latency());
  CHECK(fast.problems.empty());
  CHECK(slow.problems.empty());
  CHECK_EQ(fast.symbols.at(10).mute_map, 0u);
  CHECK_EQ(slow.symbols.at(10).mute_map, 0u);
  CHECK(compare_results(fast, slow).empty());
}

TEST(burst_after_the_latest_arrival_splits_the_runs) {
  Burst b;
  b.build(latest_burst_end_ns(b.config.timebase, 10) + 20.0);
  const ImageResult fast = run_image(b.config, b.frames, {}, fast_latency());
  const ImageResult slow = run_image(b.config, b.frames, {}, slow_latency());
  CHECK_EQ(fast.symbols.at(10).mute_map, 0u);
  CHECK_EQ(slow.symbols.at(10).mute_map, 1u);
  CHECK(!compare_results(fast, slow).empty());
}
