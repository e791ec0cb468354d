#include <stdexcept>

#include "../src/crc.h"
#include "../src/link.h"
#include "../src/rng.h"
#include "../src/section.h"
#include "check.h"

using namespace dlrp;

namespace {

std::vector<GroupOutput> random_groups(Rng& rng, uint32_t mute_map) {
  std::vector<GroupOutput> groups(size_t(group_count(kCarrierPrbs)));
  for (size_t g = 0; g < groups.size(); ++g) {
    groups[g].muted = (mute_map >> g) & 1;
    for (int j = 0; j < kGroupPrbs; ++j)
      for (auto& prb : groups[g].prbs[j]) {
        prb.exponent = rng.range(0, 7);
        for (auto& m : prb.mantissa) m = int16_t(rng.range(-256, 255));
      }
  }
  return groups;
}

}  // namespace

TEST(prb_words_round_trip) {
  Rng rng(3);
  for (int trial = 0; trial < 1000; ++trial) {
    BfpPrb prb;
    prb.exponent = rng.range(0, 7);
    for (auto& m : prb.mantissa) m = int16_t(rng.range(-256, 255));
    uint16_t words[kPrbWords];
    pack_prb_words(prb, words);
    CHECK_EQ(words[0] >> 8, prb.exponent);
    CHECK(unpack_prb_words(words) == prb);
  }
  BfpPrb edge;
  edge.exponent = 7;
  edge.mantissa.fill(-1);
  uint16_t words[kPrbWords];
  pack_prb_words(edge, words);
  CHECK_EQ(words[0], 0x07FF);
  CHECK_EQ(words[13], 0xFFFF);
}

TEST(link_frame_layout) {
  Rng rng(4);
  const uint32_t mute_map = 0x2005;  // groups 0, 2 and 13
  const auto groups = random_groups(rng, mute_map);
  const std::vector<uint16_t> words = build_link_frame(0xA7, 19, 13, 2, kCarrierPrbs, groups);

  CHECK_EQ(group_count(kCarrierPrbs), 14);
  CHECK_EQ(words.size(), size_t(3156));
  CHECK_EQ(link_frame_words(kCarrierPrbs), 3156);
  CHECK_EQ(link_frame_words(51), 2931);
  CHECK(link_frame_words(kCarrierPrbs) <= 4 * 1096);
  CHECK_EQ(words[0], 0xF628);
  CHECK_EQ(words[1], 0x9D17);
  CHECK_EQ(words[2], 0xA713);
  CHECK_EQ(words[3], 0x2D0E);
  for (int g = 0; g < 14; ++g) CHECK_EQ(words[size_t(group_word_index(g))], uint16_t(((mute_map >> g) & 1) << 15 | g));
  CHECK_EQ(group_word_index(13), 2929);
  CHECK_EQ(words[3154], mute_map);
  CHECK_EQ(words[3155], crc16_words(words.data() + 2, 3153));

  for (int i = 1; i <= 224; ++i) CHECK_EQ(words[size_t(group_word_index(0) + i)], 0);
  for (int i = 1; i <= 224; ++i) CHECK_EQ(words[size_t(group_word_index(13) + i)], 0);

  // Group 1, PRB 4, antenna 8 is the first payload of link 2
  uint16_t expected[kPrbWords];
  pack_prb_words(groups[1].prbs[0][8], expected);
  for (int i = 0; i < kPrbWords; ++i) CHECK_EQ(words[size_t(group_word_index(1) + 1 + i)], expected[i]);

  // PRB slot 3 of group 11 holds PRB 47, antenna 11 on link 2
  pack_prb_words(groups[11].prbs[3][11], expected);
  for (int i = 0; i < kPrbWords; ++i)
    CHECK_EQ(words[size_t(group_word_index(11) + 1 + 3 * 56 + 3 * 14 + i)], expected[i]);
}

TEST(group_13_carries_prbs_52_to_55) {
  Rng rng(5);
  const auto groups = random_groups(rng, 0);
  const std::vector<uint16_t> words = build_link_frame(1, 1, 1, 3, kCarrierPrbs, groups);
  CHECK_EQ(words[2929], 0x000D);
  CHECK_EQ(words[3154], 0);

  // PRB 55 (slot 3 of group 13), antenna 15 is the last payload before the trailer
  uint16_t expected[kPrbWords];
  pack_prb_words(groups[13].prbs[3][15], expected);
  for (int i = 0; i < kPrbWords; ++i) CHECK_EQ(words[size_t(3154 - kPrbWords + i)], expected[i]);
  pack_prb_words(groups[13].prbs[0][12], expected);
  for (int i = 0; i < kPrbWords; ++i) CHECK_EQ(words[size_t(2930 + i)], expected[i]);

  std::vector<GroupOutput> muted = groups;
  muted[13].muted = true;
  const std::vector<uint16_t> last_muted = build_link_frame(1, 1, 1, 3, kCarrierPrbs, muted);
  CHECK_EQ(last_muted[2929], 0x800D);
  CHECK_EQ(last_muted[3154], 0x2000);
  for (int i = 0; i < 2929; ++i) CHECK_EQ(last_muted[size_t(i)], words[size_t(i)]);
}

TEST(link_frame_at_every_carrier) {
  struct Carrier {
    int nprb;
    int words;
  };
  const Carrier carriers[] = {{1, 231}, {4, 231}, {11, 681}, {24, 1356}, {38, 2256}, {51, 2931}, {53, 3156}, {56, 3156}};
  Rng rng(6);
  for (const Carrier& c : carriers) {
    const int groups = group_count(c.nprb);
    std::vector<GroupOutput> outputs = random_groups(rng, 0);
    outputs.resize(size_t(groups));
    uint32_t mute_map = 0;
    for (int g = 0; g + 1 < groups; g += 2) mute_map |= 1u << g;
    for (int g = 0; g < groups; ++g) outputs[size_t(g)].muted = (mute_map >> g) & 1;

    const std::vector<uint16_t> words = build_link_frame(0x5C, 7, 9, 1, c.nprb, outputs);
    CHECK_EQ(int(words.size()), c.words);
    CHECK_EQ(link_frame_words(c.nprb), c.words);
    CHECK_EQ(words[3], uint16_t(1 << 12 | 9 << 8 | (c.nprb % 4) << 4 | groups));
    CHECK_EQ(words[3] & 0xC0C0, 0);
    for (int g = 0; g < groups; ++g) CHECK_EQ(words[size_t(group_word_index(g))], uint16_t(((mute_map >> g) & 1) << 15 | g));
    const int trailer = trailer_word_index(c.nprb);
    CHECK_EQ(trailer, 4 + 225 * groups);
    CHECK_EQ(words[size_t(trailer)], mute_map);
    CHECK_EQ(words[size_t(trailer + 1)], crc16_words(words.data() + 2, size_t(trailer - 1)));

    // PRBs of the carrier as packed, positions beyond it zero although the group holds data
    for (int prb = 4 * (groups - 1); prb < 4 * groups; ++prb)
      for (int i = 0; i < kLinkAntennas; ++i) {
        uint16_t expected[kPrbWords] = {};
        if (prb < c.nprb) pack_prb_words(outputs[size_t(groups - 1)].prbs[prb % 4][kLinkAntennas + i], expected);
        for (int w = 0; w < kPrbWords; ++w) CHECK_EQ(words[size_t(prb_word_index(prb, i) + w)], expected[w]);
      }
    CHECK_EQ(last_group_prbs(c.nprb), c.nprb - 4 * (groups - 1));
  }

  // At 56 PRBs the header is that of release 2.0
  CHECK_EQ(build_link_frame(0, 0, 5, 3, kCarrierPrbs, random_groups(rng, 0))[3], 0x350E);

  bool refused = false;
  try {
    build_link_frame(0, 0, 0, 0, 24, random_groups(rng, 0));
  } catch (const std::invalid_argument&) {
    refused = true;
  }
  CHECK(refused);
}
