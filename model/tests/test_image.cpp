#include <cstdio>

#include "../src/image.h"
#include "../src/stimulus.h"
#include "check.h"

using namespace dlrp;

namespace {

const MacAddress kDestination = {2, 0, 0, 0, 0, 1};
const MacAddress kSource = {2, 0, 0, 0, 0, 2};

struct Setup {
  ImageConfig config;
  Stimulus stimulus{99};
  std::vector<PortFrame> frames;
  std::array<double, kPorts> port_free{};

  Setup() {
    config.timebase.output_offset = int(Timebase::symbol_start_tick(6) - 150);
    config.timebase.pps_ns = 100000.0;
    config.timebase.frame_load = 17;
    const double gap = config.timebase.frame_end_ns(7, kCarrierPrbs);
    config.buffer_clear = {gap + 400.0, gap + 6000.0};
    config.word_clear = {gap + 400.0, gap + 6000.0};
    config.last_marker = 13;
    const double end = config.timebase.frame_end_ns(13, kCarrierPrbs);
    config.snapshot = {end + 500.0, end + 1000.0};
  }

  const Timebase& tb() const { return config.timebase; }

  double send(int port, std::vector<uint8_t> payload, double earliest, uint16_t ether_type = kSectionEtherType) {
    const double start = std::max(earliest, port_free[port] + 300.0);
    PortFrame f;
    f.port = port;
    f.start_ns = start;
    f.wire = with_preamble(ethernet_frame(kDestination, kSource, ether_type, payload));
    port_free[port] = start + frame_duration_ns(f.wire.size(), 0.0);
    frames.push_back(f);
    return port_free[port];
  }

  DataSection data(int64_t k, int layer, int start, int count) const {
    DataSection s;
    s.frame = tb().frame_of(k);
    s.slot = Timebase::slot_of(k);
    s.symbol = Timebase::symbol_of(k);
    s.layer = layer;
    s.start_prb = start;
    for (int p = start; p < start + count; ++p) s.prbs.push_back(stimulus.data_prb(k, layer, p, Level::Normal));
    return s;
  }

  void weights(double earliest) {
    for (int g = 0; g < 14; ++g) {
      WeightSection w;
      w.frame = tb().frame_of(0);
      w.slot = 0;
      w.group = g;
      w.weights = stimulus.weights(0, g);
      send(g % kPorts, encode_weight_section(w), earliest);
    }
  }

  // Two sections per layer, split at a group boundary for even layers and inside a group for odd ones
  void symbol(int64_t k, double earliest, int skip_layer = -1) {
    for (int layer = 0; layer < kLayers; ++layer) {
      if (layer == skip_layer) continue;
      const int split = layer % 2 ? 30 : 28;
      send(layer % kPorts, encode_data_section(data(k, layer, 0, split)), earliest);
      send((layer + 2) % kPorts, encode_data_section(data(k, layer, split, kCarrierPrbs - split)), earliest);
    }
  }

  ImageResult run(bool expect_problems = false) {
    ImageResult r = run_image(config, frames, {}, fast_latency());
    if (!expect_problems)
      for (size_t i = 0; i < r.problems.size() && i < 5; ++i) std::fprintf(stderr, "  %s\n", r.problems[i].c_str());
    return r;
  }
};

}  // namespace

TEST(model_precodes_complete_groups_bit_exactly) {
  Setup s;
  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.symbol(10, s.tb().marker_ns(8) + 3000.0);
  const ImageResult r = s.run();
  CHECK(r.problems.empty());
  CHECK_EQ(r.symbols.at(10).mute_map, 0u);
  CHECK_EQ(r.symbols.at(11).mute_map, 0x3FFFu);

  std::vector<GroupOutput> groups(14);
  for (int g = 0; g < 14; ++g) {
    groups[g].muted = false;
    for (int j = 0; j < 4; ++j) {
      LayerPrbs layers;
      for (int l = 0; l < kLayers; ++l) layers[l] = s.stimulus.data_prb(10, l, 4 * g + j, Level::Normal);
      groups[g].prbs[j] = precode_and_compress(layers, s.stimulus.weights(0, g), 15);
    }
  }
  for (int n = 0; n < kLinks; ++n) CHECK(r.frames.at(10)[n] == build_link_frame(17, 0, 10, n, kCarrierPrbs, groups));
  CHECK_EQ(r.frames.at(10)[0].size(), size_t(3156));

  CHECK_EQ(r.counters.at(kDataSections), 16u);
  CHECK_EQ(r.counters.at(kWeightSections), 0u);
  CHECK_EQ(r.counters.at(kGroupsIssued), 14u);
  CHECK_EQ(r.counters.at(kJobsDone), 14u);
  CHECK_EQ(r.counters.at(port_counter(0, kFramesOk)), 4u);
  CHECK_EQ(r.counters.at(link_counter(0, kMutedScheduler)), 14u * 5);
}

TEST(model_mutes_a_group_whose_prbs_come_late) {
  Setup s;
  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.symbol(10, s.tb().marker_ns(8) + 3000.0, 3);
  s.send(3, encode_data_section(s.data(10, 3, 4, 52)), s.tb().marker_ns(8) + 3000.0);
  s.send(1, encode_data_section(s.data(10, 3, 0, 4)), s.tb().deadline_ns(10, 0) + 2500.0);

  const ImageResult r = s.run();
  CHECK(r.problems.empty());
  CHECK_EQ(r.symbols.at(10).mute_map, 1u);
  CHECK_EQ(r.counters.at(kPrbLate), 4u);
  CHECK_EQ(r.frames.at(10)[0][4], 0x8000);
  CHECK_EQ(r.frames.at(10)[0][3154], 0x0001);
}

TEST(model_mutes_only_group_13_when_its_prbs_come_late) {
  Setup s;
  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.symbol(10, s.tb().marker_ns(8) + 3000.0, 6);
  s.send(0, encode_data_section(s.data(10, 6, 0, 52)), s.tb().marker_ns(8) + 3000.0);
  s.symbol(12, s.tb().marker_ns(9) + 3000.0, 2);
  s.send(1, encode_data_section(s.data(10, 6, 52, 4)), s.tb().marker_ns(10) + 5000.0);
  s.send(2, encode_data_section(s.data(12, 2, 0, 52)), s.tb().marker_ns(9) + 3000.0);
  s.send(3, encode_data_section(s.data(12, 2, 52, 4)), s.tb().deadline_ns(12, 13) + 2500.0);

  const ImageResult r = s.run();
  CHECK(r.problems.empty());
  CHECK_EQ(r.symbols.at(10).mute_map, 0u);
  CHECK_EQ(r.symbols.at(12).mute_map, 0x2000u);
  CHECK_EQ(r.counters.at(kPrbLate), 4u);
  CHECK_EQ(r.counters.at(kGroupsIssued), 14u + 13u);
  CHECK_EQ(r.counters.at(kGroupsMuted), 14u * 4 + 1u);
  for (int n = 0; n < kLinks; ++n) {
    CHECK_EQ(r.frames.at(12)[n][2929], 0x800D);
    CHECK_EQ(r.frames.at(12)[n][3154], 0x2000);
    CHECK_EQ(r.frames.at(10)[n][2929], 0x000D);
  }

  // Group 13 of symbol 10 arrived after the marker and is still precoded
  GroupOutput last;
  last.muted = false;
  for (int j = 0; j < 4; ++j) {
    LayerPrbs layers;
    for (int l = 0; l < kLayers; ++l) layers[l] = s.stimulus.data_prb(10, l, 52 + j, Level::Normal);
    last.prbs[j] = precode_and_compress(layers, s.stimulus.weights(0, 13), 15);
  }
  uint16_t expected[kPrbWords];
  pack_prb_words(last.prbs[3][15], expected);
  for (int i = 0; i < kPrbWords; ++i) CHECK_EQ(r.frames.at(10)[3][size_t(3154 - kPrbWords + i)], expected[i]);
}

TEST(model_counts_duplicates_and_early_sections) {
  Setup s;
  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.send(2, encode_data_section(s.data(24, 0, 0, 53)), s.tb().marker_ns(8) + 3000.0);
  s.send(0, encode_data_section(s.data(10, 0, 0, 28)), s.tb().marker_ns(8) + 3000.0);
  const double first_copy = s.send(1, encode_data_section(s.data(10, 0, 28, 28)), s.tb().marker_ns(8) + 3000.0);
  s.send(3, encode_data_section(s.data(10, 0, 40, 16)), first_copy + 5000.0);
  s.symbol(10, first_copy + 12000.0, 0);

  const ImageResult r = s.run();
  CHECK(r.problems.empty());
  CHECK_EQ(r.counters.at(kPrbEarly), 53u);
  CHECK_EQ(r.counters.at(kPrbDuplicate), 16u);
  CHECK_EQ(r.symbols.at(10).mute_map, 0u);
}

TEST(model_takes_a_53_prb_section_and_drops_oversize_frames) {
  Setup s;
  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.symbol(10, s.tb().marker_ns(8) + 3000.0, 5);

  // Layer 5 as 53 + 3 PRBs, after a 54-PRB copy that the MAC drops
  DataSection oversize = s.data(10, 5, 0, 54);
  for (auto& prb : oversize.prbs) prb.exponent = (prb.exponent + 1) & 7;
  s.send(1, encode_data_section(oversize), s.tb().marker_ns(8) + 3000.0);
  s.send(1, encode_data_section(s.data(10, 5, 3, 53)), s.tb().marker_ns(8) + 3000.0);
  s.send(2, encode_data_section(s.data(10, 5, 0, 3)), s.tb().marker_ns(8) + 3000.0);

  // A section whose start + count is 57
  s.send(3, encode_data_section(s.data(10, 7, 4, 53)), s.tb().marker_ns(8) + 3000.0);
  std::vector<uint8_t> beyond = encode_data_section(s.data(10, 7, 3, 53));
  beyond[5] = 4;
  s.send(3, beyond, s.tb().marker_ns(8) + 3000.0);
  s.send(0, std::vector<uint8_t>(kMaxFrameBytes - kFrameOverheadBytes + 1, 0x5A), s.tb().marker_ns(8) + 3000.0, 0x0800);

  const ImageResult r = s.run();
  CHECK(r.problems.empty());
  CHECK_EQ(r.symbols.at(10).mute_map, 0u);
  CHECK_EQ(r.counters.at(port_counter(1, kOversizeFrames)), 1u);
  CHECK_EQ(r.counters.at(port_counter(0, kOversizeFrames)), 1u);
  CHECK_EQ(r.counters.at(port_counter(1, kFcsErrors)), 0u);
  CHECK_EQ(r.counters.at(port_counter(0, kFcsErrors)), 0u);
  CHECK_EQ(r.counters.at(port_counter(1, kFramesOk)), 4u);
  CHECK_EQ(r.counters.at(port_counter(3, kMalformed)), 2u);
  CHECK_EQ(r.counters.at(port_counter(0, kOtherType)), 0u);
  CHECK_EQ(r.counters.at(kDataSections), 16u);
  CHECK_EQ(r.counters.at(kPrbDuplicate), 0u);
  CHECK_EQ(r.counters.at(kGroupsIssued), 14u);
}

TEST(oversize_frames_have_a_counter_of_their_own) {
  CHECK_EQ(port_counter(0, kOversizeFrames), 0x1017);
  CHECK_EQ(port_counter(3, kOversizeFrames), 0x102F);
  CHECK(counter_name(0x1017) == "PORT0_OVERSIZE_FRAMES");
  CHECK(counter_name(0x1016) == "PORT0_LINK_DOWN");
  CHECK_EQ(shadow_address(0x102F), 0x302F);
  CHECK_EQ(counter_addresses().size(), size_t(4 * 8 + 12 + 4 * 4 + 1));
}

TEST(model_flags_a_section_too_close_to_its_deadline) {
  Setup s;
  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.symbol(10, s.tb().marker_ns(8) + 3000.0, 7);
  s.send(2, encode_data_section(s.data(10, 7, 53, 3)), s.tb().marker_ns(8) + 3000.0);
  const DataSection last = s.data(10, 7, 0, 53);
  const double length = frame_duration_ns(with_preamble(ethernet_frame(kDestination, kSource, kSectionEtherType,
                                                                       encode_data_section(last))).size(), 0.0);
  s.send(3, encode_data_section(last), s.tb().deadline_ns(10, 0) - 1000.0 - length);
  const ImageResult r = s.run(true);
  CHECK(!r.problems.empty());
}

namespace {

std::vector<uint8_t> other_values(const Setup& s, DataSection section) {
  for (size_t i = 0; i < section.prbs.size(); ++i)
    section.prbs[i] = s.stimulus.other_prb(1000, section.layer, section.start_prb + int(i), 1);
  return encode_data_section(section);
}

std::vector<GroupOutput> expected_groups(const Setup& s, int64_t k, int64_t slot, int nprb) {
  std::vector<GroupOutput> groups(size_t(group_count(nprb)));
  for (int g = 0; g < group_count(nprb); ++g) {
    groups[size_t(g)].muted = false;
    for (int j = 0; j < 4 && 4 * g + j < nprb; ++j) {
      LayerPrbs layers;
      for (int l = 0; l < kLayers; ++l) layers[l] = s.stimulus.data_prb(k, l, 4 * g + j, Level::Normal);
      groups[size_t(g)].prbs[j] = precode_and_compress(layers, s.stimulus.weights(slot, g), 15);
    }
  }
  return groups;
}

void send_weights(Setup& s, int64_t slot, int groups, double earliest) {
  for (int g = 0; g < groups; ++g) {
    WeightSection w;
    w.frame = s.tb().frame_of(slot * kSymbolsPerSlot);
    w.slot = int(slot % kSlotsPerFrame);
    w.group = g;
    w.weights = s.stimulus.weights(slot, g);
    s.send(g % kPorts, encode_weight_section(w), earliest);
  }
}

double gap_write(const Setup& s, int64_t k) { return s.tb().frame_end_ns(k, kCarrierPrbs) - 5000.0; }
Landing landing(double issue) { return Landing{issue + 5400.0, issue + 11000.0}; }

// 56 PRBs up to symbol 11, the host procedure from the gap after symbol 10, 24 PRBs from symbol 14
Setup change_to_24() {
  Setup s;
  s.config.changes.push_back(CarrierChange{gap_write(s, 12) + 5400.0, gap_write(s, 12) + 19000.0, 24});
  s.config.acceptance_closed.push_back(Pause{landing(gap_write(s, 10)), landing(gap_write(s, 14))});
  s.config.links_disabled.push_back(Pause{landing(gap_write(s, 11)), landing(gap_write(s, 13))});
  s.config.word_clear = landing(gap_write(s, 15));
  s.config.buffer_clear = landing(gap_write(s, 16));
  s.config.last_marker = 21;
  s.config.snapshot = landing(gap_write(s, 20));

  s.weights(s.tb().marker_ns(6) + 2500.0);
  s.symbol(10, s.tb().marker_ns(8) + 3000.0);

  // Written at 56 PRBs for a symbol after the change, and sent again at 24 PRBs
  s.send(0, other_values(s, s.data(19, 0, 0, 24)), s.tb().marker_ns(9) + 3000.0);

  // Comes while acceptance is closed after the change
  s.send(1, other_values(s, s.data(19, 1, 0, 24)), s.config.changes[0].to_ns + 3000.0);

  send_weights(s, 1, 6, gap_write(s, 14) + 13000.0);
  const double after_clear = s.config.buffer_clear.to_ns + 500.0;
  for (int layer = 0; layer < kLayers; ++layer)
    s.send(layer % kPorts, encode_data_section(s.data(19, layer, 0, 24)), after_clear);
  s.send(2, encode_data_section(s.data(20, 0, 20, 8)), after_clear);
  return s;
}

}  // namespace

TEST(model_precodes_a_narrow_carrier_bit_exactly) {
  Setup s;
  s.config.nprb = 11;
  send_weights(s, 0, 3, s.tb().marker_ns(6) + 2500.0);
  for (int layer = 0; layer < kLayers; ++layer)
    s.send(layer % kPorts, encode_data_section(s.data(10, layer, 0, 11)), s.tb().marker_ns(8) + 3000.0);
  s.send(0, encode_data_section(s.data(10, 0, 10, 2)), s.tb().marker_ns(8) + 3000.0);
  s.send(0, encode_data_section(s.data(10, 0, 11, 1)), s.tb().marker_ns(8) + 3000.0);
  WeightSection beyond;
  beyond.group = 3;
  s.send(0, encode_weight_section(beyond), s.tb().marker_ns(8) + 3000.0);

  const ImageResult r = s.run();
  CHECK(r.problems.empty());
  CHECK_EQ(r.symbols.at(10).mute_map, 0u);
  CHECK_EQ(r.symbols.at(11).mute_map, 7u);
  const auto groups = expected_groups(s, 10, 0, 11);
  for (int n = 0; n < kLinks; ++n) CHECK(r.frames.at(10)[n] == build_link_frame(17, 0, 10, n, 11, groups));
  CHECK_EQ(r.frames.at(10)[0].size(), size_t(681));
  CHECK_EQ(r.frames.at(10)[2][3], 0x2A33);
  CHECK_EQ(r.counters.at(port_counter(0, kMalformed)), 3u);
  CHECK_EQ(r.counters.at(kDataSections), 8u);
  CHECK_EQ(r.counters.at(kGroupsIssued), 3u);
  CHECK_EQ(r.counters.at(link_counter(0, kMutedScheduler)), 3u * 5);
}

TEST(model_changes_the_carrier_in_mid_traffic) {
  Setup s = change_to_24();
  const ImageResult r = s.run();
  CHECK(r.problems.empty());

  // Old carrier up to the links stopping, none while they are off or just after
  CHECK_EQ(r.symbols.at(10).mute_map, 0u);
  CHECK_EQ(r.frames.at(10)[1].size(), size_t(3156));
  CHECK_EQ(r.symbols.at(11).mute_map, 0x3FFFu);
  for (int64_t k = 12; k <= 14; ++k) CHECK(r.frames.count(k) == 0);

  // New carrier, precoded from the sections sent after the change only
  CHECK_EQ(r.frames.at(15)[0].size(), size_t(1356));
  CHECK_EQ(r.frames.at(15)[0][3] & 0xFF, 0x06);
  CHECK_EQ(r.symbols.at(19).mute_map, 0u);
  CHECK_EQ(r.symbols.at(20).mute_map, 0x3Fu);
  const auto groups = expected_groups(s, 19, 1, 24);
  for (int n = 0; n < kLinks; ++n)
    CHECK(r.frames.at(19)[n] == build_link_frame(17, 1, 5, n, 24, groups));

  CHECK_EQ(r.counters.at(kPrbDuplicate), 0u);
  CHECK_EQ(r.counters.at(kDataSections), 8u);
  CHECK_EQ(r.counters.at(kGroupsIssued), 6u);
  CHECK_EQ(r.counters.at(kJobsDone), 6u);
  CHECK_EQ(r.counters.at(port_counter(2, kMalformed)), 1u);
  CHECK_EQ(r.counters.at(link_counter(3, kSymbolsSent)), 5u);
}

TEST(model_flags_traffic_that_meets_a_carrier_change) {
  Setup s = change_to_24();
  s.send(3, encode_data_section(s.data(19, 7, 0, 1)), s.config.changes[0].from_ns + 1000.0);
  const ImageResult r = s.run(true);
  CHECK(!r.problems.empty());

  Setup t = change_to_24();
  t.send(3, encode_data_section(t.data(19, 7, 0, 1)), t.config.acceptance_closed[0].on.from_ns - 3000.0);
  CHECK(!t.run(true).problems.empty());
}
