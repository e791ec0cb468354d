#include <algorithm>

#include "../src/link.h"
#include "../src/rng.h"
#include "../src/section.h"
#include "check.h"

using namespace dlrp;

namespace {

const MacAddress kDestination = {2, 0, 0, 0, 0, 1};
const MacAddress kSource = {2, 0, 0, 0, 0, 2};

DataSection random_section(Rng& rng) {
  DataSection s;
  s.frame = rng.range(0, 255);
  s.slot = rng.range(0, 19);
  s.symbol = rng.range(0, 13);
  s.layer = rng.range(0, 7);
  s.start_prb = rng.range(0, kCarrierPrbs - 1);
  s.sequence = rng.range(0, 255);
  const int count = rng.range(1, std::min(kMaxSectionPrbs, kCarrierPrbs - s.start_prb));
  for (int i = 0; i < count; ++i) {
    BfpPrb prb;
    prb.exponent = rng.range(0, 7);
    for (auto& m : prb.mantissa) m = int16_t(rng.range(-256, 255));
    s.prbs.push_back(prb);
  }
  return s;
}

std::vector<uint8_t> on_wire(const std::vector<uint8_t>& payload, uint16_t type = kSectionEtherType,
                             bool pad = true) {
  return with_preamble(ethernet_frame(kDestination, kSource, type, payload, pad));
}

FrameKind kind_after(std::vector<uint8_t> payload, size_t byte, uint8_t value) {
  payload[byte] = value;
  return parse_wire(on_wire(payload), kCarrierPrbs).kind;
}

}  // namespace

TEST(data_section_round_trip) {
  Rng rng(5);
  for (int trial = 0; trial < 500; ++trial) {
    const DataSection s = random_section(rng);
    const ParsedFrame p = parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs);
    CHECK(p.kind == FrameKind::Data);
    CHECK_EQ(p.data.frame, s.frame);
    CHECK_EQ(p.data.slot, s.slot);
    CHECK_EQ(p.data.symbol, s.symbol);
    CHECK_EQ(p.data.layer, s.layer);
    CHECK_EQ(p.data.start_prb, s.start_prb);
    CHECK_EQ(p.data.sequence, s.sequence);
    CHECK(p.data.prbs == s.prbs);
  }
}

TEST(weight_section_round_trip) {
  Rng rng(6);
  WeightSection w;
  w.frame = 200;
  w.slot = 19;
  w.group = 13;
  for (auto& row : w.weights)
    for (auto& e : row) e = {int16_t(rng.range(-32768, 32767)), int16_t(rng.range(-32768, 32767))};
  const std::vector<uint8_t> payload = encode_weight_section(w);
  CHECK_EQ(payload.size(), size_t(520));
  const ParsedFrame p = parse_wire(on_wire(payload), kCarrierPrbs);
  CHECK(p.kind == FrameKind::Weight);
  CHECK_EQ(p.weight.group, 13);
  CHECK(p.weight.weights == w.weights);
}

TEST(prb_bytes_are_msb_first) {
  BfpPrb prb;
  prb.exponent = 5;
  prb.mantissa[0] = -256;  // 1 0000 0000
  prb.mantissa[1] = 255;   // 0 1111 1111
  uint8_t bytes[kPrbBytes];
  pack_prb_bytes(prb, 0x1F, bytes);
  CHECK_EQ(bytes[0], 0xFD);
  CHECK_EQ(bytes[1], 0x80);
  CHECK_EQ(bytes[2], 0x3F);
  CHECK_EQ(bytes[3], 0xC0);
  CHECK(unpack_prb_bytes(bytes) == prb);
}

TEST(one_prb_section_is_padded_to_the_minimum) {
  Rng rng(8);
  DataSection s = random_section(rng);
  s.start_prb = 3;
  s.prbs.resize(1);
  const std::vector<uint8_t> wire = on_wire(encode_data_section(s));
  CHECK_EQ(wire.size(), size_t(kPreambleBytes + kMinFrameBytes));
  CHECK(parse_wire(wire, kCarrierPrbs).kind == FrameKind::Data);

  const std::vector<uint8_t> runt = on_wire(encode_data_section(s), kSectionEtherType, false);
  CHECK_EQ(runt.size(), size_t(kPreambleBytes + 54));
  CHECK(parse_wire(runt, kCarrierPrbs).kind == FrameKind::FcsError);
}

TEST(bad_fcs_and_other_type_are_told_apart) {
  Rng rng(9);
  std::vector<uint8_t> wire = on_wire(encode_data_section(random_section(rng)));
  wire[30] ^= 1;
  CHECK(parse_wire(wire, kCarrierPrbs).kind == FrameKind::FcsError);
  CHECK(parse_wire(on_wire(encode_data_section(random_section(rng)), 0x88B6), kCarrierPrbs).kind == FrameKind::OtherType);
  wire.resize(200);
  CHECK(parse_wire(wire, kCarrierPrbs).kind == FrameKind::FcsError);
}

TEST(malformed_headers_are_rejected) {
  Rng rng(10);
  DataSection s = random_section(rng);
  s.start_prb = 10;
  s.prbs.resize(5);
  const std::vector<uint8_t> payload = encode_data_section(s);
  CHECK(kind_after(payload, 0, 0x21) == FrameKind::Malformed);
  CHECK(kind_after(payload, 0, 0x13) == FrameKind::Malformed);
  CHECK(kind_after(payload, 2, 20) == FrameKind::Malformed);
  CHECK(kind_after(payload, 3, 14) == FrameKind::Malformed);
  CHECK(kind_after(payload, 4, 8) == FrameKind::Malformed);
  CHECK(kind_after(payload, 5, 56) == FrameKind::Malformed);
  CHECK(kind_after(payload, 5, 52) == FrameKind::Malformed);
  CHECK(kind_after(payload, 5, 51) == FrameKind::Data);
  CHECK(kind_after(payload, 6, 0) == FrameKind::Malformed);
  CHECK(kind_after(payload, 6, 4) == FrameKind::Malformed);
  CHECK(kind_after(payload, 6, 6) == FrameKind::Malformed);
  CHECK(kind_after(payload, 2, 19) == FrameKind::Data);

  std::vector<uint8_t> overpadded = encode_data_section(s);
  overpadded.resize(kSectionHeaderBytes + kPrbBytes);
  overpadded[6] = 1;
  overpadded.resize(50, 0);
  CHECK(parse_wire(on_wire(overpadded), kCarrierPrbs).kind == FrameKind::Malformed);

  std::vector<uint8_t> weights(kSectionHeaderBytes + kWeightBytes, 0);
  weights[0] = 0x12;
  weights[4] = 13;
  CHECK(parse_wire(on_wire(weights), kCarrierPrbs).kind == FrameKind::Weight);
  weights[4] = 14;
  CHECK(parse_wire(on_wire(weights), kCarrierPrbs).kind == FrameKind::Malformed);
  weights[4] = 0;
  weights.resize(516);
  CHECK(parse_wire(on_wire(weights), kCarrierPrbs).kind == FrameKind::Malformed);
}

TEST(exponent_spare_bits_are_ignored) {
  Rng rng(12);
  DataSection s = random_section(rng);
  s.exponent_spare = 0x1F;
  const ParsedFrame p = parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs);
  CHECK(p.kind == FrameKind::Data);
  CHECK(p.data.prbs == s.prbs);
}

TEST(largest_section_fits_a_standard_frame) {
  Rng rng(13);
  DataSection s = random_section(rng);
  s.start_prb = 3;
  s.prbs.resize(53);
  for (auto& prb : s.prbs) prb.exponent = rng.range(0, 7);
  const std::vector<uint8_t> wire = on_wire(encode_data_section(s));
  CHECK_EQ(kMaxSectionPrbs, 53);
  CHECK_EQ(wire.size(), size_t(kPreambleBytes + 1510));
  const ParsedFrame p = parse_wire(wire, kCarrierPrbs);
  CHECK(p.kind == FrameKind::Data);
  CHECK_EQ(p.data.start_prb, 3);
  CHECK(p.data.prbs == s.prbs);

  // 53 PRBs from PRB 4 end at PRB 56, beyond the carrier
  std::vector<uint8_t> payload = encode_data_section(s);
  payload[5] = 4;
  CHECK(parse_wire(on_wire(payload), kCarrierPrbs).kind == FrameKind::Malformed);
  CHECK(parse_wire(on_wire(payload), kCarrierPrbs).reason == "start + count");
}

TEST(start_plus_count_of_57_is_malformed) {
  Rng rng(14);
  DataSection s = random_section(rng);
  s.start_prb = 52;
  s.prbs.resize(4);
  CHECK(parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs).kind == FrameKind::Data);

  s.start_prb = 55;
  s.prbs.resize(2);
  const ParsedFrame p = parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs);
  CHECK(p.kind == FrameKind::Malformed);
  CHECK(p.reason == "start + count");
  s.prbs.resize(1);
  CHECK(parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs).kind == FrameKind::Data);
  s.start_prb = 56;
  CHECK(parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs).reason == "start PRB");
}

TEST(frames_beyond_1518_bytes_are_dropped_by_the_mac) {
  Rng rng(15);
  DataSection s = random_section(rng);
  s.start_prb = 0;
  s.prbs.resize(54);
  std::vector<uint8_t> wire = on_wire(encode_data_section(s));
  CHECK_EQ(wire.size(), size_t(kPreambleBytes + 1538));
  CHECK(parse_wire(wire, kCarrierPrbs).kind == FrameKind::Oversize);

  s.prbs.resize(56);
  CHECK_EQ(encode_data_section(s).size(), size_t(1576));
  CHECK(parse_wire(on_wire(encode_data_section(s)), kCarrierPrbs).kind == FrameKind::Oversize);

  // One byte over the limit, with a good FCS and another EtherType
  std::vector<uint8_t> other(kMaxFrameBytes - kFrameOverheadBytes + 1, 0x5A);
  CHECK(parse_wire(on_wire(other, 0x0800), kCarrierPrbs).kind == FrameKind::Oversize);
  other.pop_back();
  CHECK(parse_wire(on_wire(other, 0x0800), kCarrierPrbs).kind == FrameKind::OtherType);

  // A count above 53 in a frame of legal length fails the length check
  std::vector<uint8_t> payload = encode_data_section(s);
  payload[6] = 54;
  payload.resize(kSectionHeaderBytes + kPrbBytes * 53);
  CHECK(parse_wire(on_wire(payload), kCarrierPrbs).kind == FrameKind::Malformed);
}

TEST(sections_beyond_the_carrier_are_malformed) {
  Rng rng(16);
  for (int nprb : {1, 4, 11, 24, 38, 51, 53, 56}) {
    auto kind = [&](int start, int count) {
      DataSection s = random_section(rng);
      s.start_prb = start;
      s.prbs.resize(size_t(count));
      return parse_wire(on_wire(encode_data_section(s)), nprb).kind;
    };
    CHECK(kind(nprb - 1, 1) == FrameKind::Data);
    CHECK(kind(nprb - 1, 2) == FrameKind::Malformed);
    CHECK(kind(nprb, 1) == FrameKind::Malformed);
    CHECK(kind(std::max(0, nprb - kMaxSectionPrbs), std::min(nprb, kMaxSectionPrbs)) == FrameKind::Data);
    if (nprb < kMaxSectionPrbs) CHECK(kind(0, nprb + 1) == FrameKind::Malformed);

    WeightSection w;
    w.group = group_count(nprb) - 1;
    CHECK(parse_wire(on_wire(encode_weight_section(w)), nprb).kind == FrameKind::Weight);
    w.group = group_count(nprb);
    const ParsedFrame p = parse_wire(on_wire(encode_weight_section(w)), nprb);
    CHECK(p.kind == FrameKind::Malformed);
    CHECK(p.reason == "group");
  }
}
