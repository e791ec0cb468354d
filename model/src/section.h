#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "arith.h"

namespace dlrp {

constexpr uint16_t kSectionEtherType = 0x88B5;
constexpr int kSectionHeaderBytes = 8;
constexpr int kPrbBytes = 28;
constexpr int kWeightBytes = kAntennas * kLayers * 4;
constexpr int kMinPayloadBytes = 46;
constexpr int kMinFrameBytes = 64;
constexpr int kPreambleBytes = 8;  // seven 0x55 and the SFD
constexpr int kMaxFrameBytes = 1518;
constexpr int kFrameOverheadBytes = 18;  // addresses, EtherType and FCS

// CARRIER
// The largest carrier, which sets every layout and table size, and the carrier at configuration
constexpr int kCarrierPrbs = 56;
constexpr int kMaxSectionPrbs = (kMaxFrameBytes - kFrameOverheadBytes - kSectionHeaderBytes) / kPrbBytes;  // 53

using MacAddress = std::array<uint8_t, 6>;

struct DataSection {
  int frame = 0;
  int slot = 0;
  int symbol = 0;
  int layer = 0;
  int start_prb = 0;
  int sequence = 0;
  std::vector<BfpPrb> prbs;     // count = prbs.size()
  uint8_t exponent_spare = 0;   // bits 7 to 3 of every exponent byte, ignored by the receiver
};

struct WeightSection {
  int frame = 0;
  int slot = 0;
  int group = 0;
  int sequence = 0;
  WeightMatrix weights{};
};

// SECTION BODIES
std::vector<uint8_t> encode_data_section(const DataSection& section);
std::vector<uint8_t> encode_weight_section(const WeightSection& section);
void pack_prb_bytes(const BfpPrb& prb, uint8_t spare, uint8_t* out);
BfpPrb unpack_prb_bytes(const uint8_t* in);

// ETHERNET
std::vector<uint8_t> ethernet_frame(const MacAddress& destination, const MacAddress& source,
                                    uint16_t ether_type, const std::vector<uint8_t>& payload,
                                    bool pad = true);
std::vector<uint8_t> with_preamble(const std::vector<uint8_t>& frame);

// RECEIVE
enum class FrameKind { FcsError, Oversize, OtherType, Malformed, Data, Weight };

struct ParsedFrame {
  FrameKind kind = FrameKind::FcsError;
  std::string reason;
  DataSection data;
  WeightSection weight;
};

ParsedFrame parse_wire(const std::vector<uint8_t>& wire, int nprb);
ParsedFrame parse_section(const uint8_t* payload, size_t size, int nprb);

const char* frame_kind_name(FrameKind kind);

}  // namespace dlrp
