#include "link.h"

#include <stdexcept>
#include <string>

#include "crc.h"
#include "section.h"

namespace dlrp {

void pack_prb_words(const BfpPrb& prb, uint16_t* out) {
  // 224 bits, MSB first: 8-bit exponent, then 9-bit I and Q per subcarrier
  for (int i = 0; i < kPrbWords; ++i) out[i] = 0;
  int position = 0;
  auto put = [&](uint32_t value, int bits) {
    for (int b = bits - 1; b >= 0; --b, ++position)
      if ((value >> b) & 1) out[position / 16] |= uint16_t(0x8000 >> (position % 16));
  };
  put(uint32_t(prb.exponent), 8);
  for (int16_t m : prb.mantissa) put(uint32_t(m) & 0x1FF, 9);
}

BfpPrb unpack_prb_words(const uint16_t* in) {
  int position = 0;
  auto get = [&](int bits) {
    uint32_t value = 0;
    for (int b = 0; b < bits; ++b, ++position)
      value = (value << 1) | ((in[position / 16] >> (15 - position % 16)) & 1);
    return value;
  };
  BfpPrb prb;
  prb.exponent = int(get(8));
  for (auto& m : prb.mantissa) {
    const uint32_t raw = get(9);
    m = int16_t(raw & 0x100 ? int(raw) - 512 : int(raw));
  }
  return prb;
}

std::vector<uint16_t> build_link_frame(int frame, int slot, int symbol, int link, int nprb,
                                       const std::vector<GroupOutput>& groups) {
  if (nprb < 1 || nprb > kCarrierPrbs || int(groups.size()) != group_count(nprb))
    throw std::invalid_argument("link frame with " + std::to_string(groups.size()) + " groups at " +
                                std::to_string(nprb) + " PRBs");

  std::vector<uint16_t> words;
  words.push_back(kMarker0);
  words.push_back(kMarker1);
  words.push_back(uint16_t((frame & 0xFF) << 8 | (slot & 0x1F)));
  words.push_back(uint16_t((link & 3) << 12 | (symbol & 0xF) << 8 | (nprb % kGroupPrbs) << 4 | groups.size()));

  uint16_t mute_map = 0;
  for (size_t g = 0; g < groups.size(); ++g) {
    const GroupOutput& group = groups[g];
    if (group.muted) mute_map |= uint16_t(1u << g);
    words.push_back(uint16_t((group.muted ? 0x8000 : 0) | (g & 0xF)));

    for (int j = 0; j < kGroupPrbs; ++j)
      for (int i = 0; i < kLinkAntennas; ++i) {
        uint16_t prb_words[kPrbWords] = {};
        const bool exists = kGroupPrbs * int(g) + j < nprb;
        if (!group.muted && exists) pack_prb_words(group.prbs[j][kLinkAntennas * link + i], prb_words);
        words.insert(words.end(), prb_words, prb_words + kPrbWords);
      }
  }

  words.push_back(mute_map);
  words.push_back(crc16_words(words.data() + 2, words.size() - 2));
  return words;
}

}  // namespace dlrp
