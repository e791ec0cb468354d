#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "arith.h"

namespace dlrp {

constexpr int kLinks = 4;
constexpr int kLinkAntennas = 4;
constexpr uint16_t kIdleWord = 0xCCCC;
constexpr uint16_t kMarker0 = 0xF628;
constexpr uint16_t kMarker1 = 0x9D17;
constexpr int kLinkHeaderWords = 4;
constexpr int kPrbWords = 14;
constexpr int kGroupPrbs = 4;
constexpr int kGroupWords = 1 + kGroupPrbs * kLinkAntennas * kPrbWords;  // 225

inline int group_count(int nprb) { return (nprb + kGroupPrbs - 1) / kGroupPrbs; }
inline int last_group_prbs(int nprb) { return nprb - kGroupPrbs * (group_count(nprb) - 1); }
inline int link_frame_words(int nprb) { return kLinkHeaderWords + group_count(nprb) * kGroupWords + 2; }
inline int group_word_index(int group) { return kLinkHeaderWords + kGroupWords * group; }
inline int trailer_word_index(int nprb) { return group_word_index(group_count(nprb)); }
inline int prb_word_index(int prb, int link_antenna) {
  return group_word_index(prb / kGroupPrbs) + 1 + ((prb % kGroupPrbs) * kLinkAntennas + link_antenna) * kPrbWords;
}

// One group as the array hands it to a framer: PRB slot j, antenna a of the whole image
struct GroupOutput {
  bool muted = true;
  std::array<std::array<BfpPrb, kAntennas>, kGroupPrbs> prbs{};
};

void pack_prb_words(const BfpPrb& prb, uint16_t* out);
BfpPrb unpack_prb_words(const uint16_t* in);

// Header word 3 carries N mod 4 and the group count, so a downstream device can check the carrier.
// PRB positions beyond the carrier go out as zero words whatever the group holds.
std::vector<uint16_t> build_link_frame(int frame, int slot, int symbol, int link, int nprb,
                                       const std::vector<GroupOutput>& groups);

}  // namespace dlrp
