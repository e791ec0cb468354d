#include "section.h"

#include <stdexcept>

#include "crc.h"
#include "link.h"

namespace dlrp {

namespace {

constexpr uint8_t kVersion = 1;
constexpr uint8_t kTypeData = 1;
constexpr uint8_t kTypeWeight = 2;

void put16(std::vector<uint8_t>& out, int value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

// MSB-first bit writer over a byte buffer
class BitWriter {
public:
  explicit BitWriter(uint8_t* out) : out_(out) {}
  void put(uint32_t value, int bits) {
    for (int b = bits - 1; b >= 0; --b) {
      if ((value >> b) & 1) out_[position_ / 8] |= uint8_t(0x80 >> (position_ % 8));
      ++position_;
    }
  }

private:
  uint8_t* out_;
  int position_ = 0;
};

class BitReader {
public:
  explicit BitReader(const uint8_t* in) : in_(in) {}
  uint32_t get(int bits) {
    uint32_t value = 0;
    for (int b = 0; b < bits; ++b) {
      value = (value << 1) | ((in_[position_ / 8] >> (7 - position_ % 8)) & 1);
      ++position_;
    }
    return value;
  }

private:
  const uint8_t* in_;
  int position_ = 0;
};

int sign_extend(uint32_t value, int bits) {
  const uint32_t sign = 1u << (bits - 1);
  return int(value ^ sign) - int(sign);
}

ParsedFrame malformed(const std::string& reason) {
  ParsedFrame parsed;
  parsed.kind = FrameKind::Malformed;
  parsed.reason = reason;
  return parsed;
}

}  // namespace

void pack_prb_bytes(const BfpPrb& prb, uint8_t spare, uint8_t* out) {
  for (int i = 0; i < kPrbBytes; ++i) out[i] = 0;
  out[0] = uint8_t((spare << 3) | (prb.exponent & 7));
  BitWriter writer(out + 1);
  for (int16_t m : prb.mantissa) writer.put(uint32_t(m) & 0x1FF, 9);
}

BfpPrb unpack_prb_bytes(const uint8_t* in) {
  BfpPrb prb;
  prb.exponent = in[0] & 7;
  BitReader reader(in + 1);
  for (auto& m : prb.mantissa) m = int16_t(sign_extend(reader.get(9), 9));
  return prb;
}

std::vector<uint8_t> encode_data_section(const DataSection& section) {
  std::vector<uint8_t> out;
  out.push_back(uint8_t(kVersion << 4 | kTypeData));
  out.push_back(uint8_t(section.frame));
  out.push_back(uint8_t(section.slot));
  out.push_back(uint8_t(section.symbol));
  out.push_back(uint8_t(section.layer));
  out.push_back(uint8_t(section.start_prb));
  out.push_back(uint8_t(section.prbs.size()));
  out.push_back(uint8_t(section.sequence));

  for (const auto& prb : section.prbs) {
    uint8_t bytes[kPrbBytes];
    pack_prb_bytes(prb, section.exponent_spare, bytes);
    out.insert(out.end(), bytes, bytes + kPrbBytes);
  }
  return out;
}

std::vector<uint8_t> encode_weight_section(const WeightSection& section) {
  std::vector<uint8_t> out;
  out.push_back(uint8_t(kVersion << 4 | kTypeWeight));
  out.push_back(uint8_t(section.frame));
  out.push_back(uint8_t(section.slot));
  out.push_back(0);
  out.push_back(uint8_t(section.group));
  out.push_back(0);
  out.push_back(0);
  out.push_back(uint8_t(section.sequence));

  for (int a = 0; a < kAntennas; ++a)
    for (int l = 0; l < kLayers; ++l) {
      put16(out, section.weights[a][l].re);
      put16(out, section.weights[a][l].im);
    }
  return out;
}

std::vector<uint8_t> ethernet_frame(const MacAddress& destination, const MacAddress& source,
                                    uint16_t ether_type, const std::vector<uint8_t>& payload,
                                    bool pad) {
  std::vector<uint8_t> frame(destination.begin(), destination.end());
  frame.insert(frame.end(), source.begin(), source.end());
  put16(frame, ether_type);
  frame.insert(frame.end(), payload.begin(), payload.end());
  if (pad && payload.size() < size_t(kMinPayloadBytes))
    frame.resize(frame.size() + kMinPayloadBytes - payload.size(), 0);

  const uint32_t fcs = crc32_ieee(frame);
  for (int i = 0; i < 4; ++i) frame.push_back(uint8_t(fcs >> (8 * i)));
  return frame;
}

std::vector<uint8_t> with_preamble(const std::vector<uint8_t>& frame) {
  std::vector<uint8_t> wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), frame.begin(), frame.end());
  return wire;
}

ParsedFrame parse_section(const uint8_t* payload, size_t size, int nprb) {
  if (size < size_t(kSectionHeaderBytes)) return malformed("short header");

  const int version = payload[0] >> 4;
  const int type = payload[0] & 15;
  if (version != kVersion) return malformed("version");
  if (type != kTypeData && type != kTypeWeight) return malformed("type");

  const int frame = payload[1];
  const int slot = payload[2];
  if (slot > 19) return malformed("slot");

  if (type == kTypeWeight) {
    if (payload[4] >= group_count(nprb)) return malformed("group");
    if (size != size_t(kSectionHeaderBytes + kWeightBytes)) return malformed("weight length");

    ParsedFrame parsed;
    parsed.kind = FrameKind::Weight;
    parsed.weight.frame = frame;
    parsed.weight.slot = slot;
    parsed.weight.group = payload[4];
    parsed.weight.sequence = payload[7];
    const uint8_t* p = payload + kSectionHeaderBytes;
    for (int a = 0; a < kAntennas; ++a)
      for (int l = 0; l < kLayers; ++l, p += 4) {
        parsed.weight.weights[a][l].re = int16_t(p[0] << 8 | p[1]);
        parsed.weight.weights[a][l].im = int16_t(p[2] << 8 | p[3]);
      }
    return parsed;
  }

  const int symbol = payload[3];
  const int layer = payload[4];
  const int start = payload[5];
  const int count = payload[6];
  if (symbol > 13) return malformed("symbol");
  if (layer > 7) return malformed("layer");
  if (start >= kCarrierPrbs) return malformed("start PRB");
  if (count < 1 || count > kMaxSectionPrbs) return malformed("PRB count");
  if (start + count > nprb) return malformed("start + count");

  const size_t expected = size_t(kSectionHeaderBytes + kPrbBytes * count);
  const bool padded = expected < size_t(kMinPayloadBytes) && size == size_t(kMinPayloadBytes);
  if (size != expected && !padded) return malformed("data length");

  ParsedFrame parsed;
  parsed.kind = FrameKind::Data;
  parsed.data.frame = frame;
  parsed.data.slot = slot;
  parsed.data.symbol = symbol;
  parsed.data.layer = layer;
  parsed.data.start_prb = start;
  parsed.data.sequence = payload[7];
  for (int i = 0; i < count; ++i)
    parsed.data.prbs.push_back(unpack_prb_bytes(payload + kSectionHeaderBytes + kPrbBytes * i));
  return parsed;
}

ParsedFrame parse_wire(const std::vector<uint8_t>& wire, int nprb) {
  ParsedFrame parsed;
  if (wire.size() < size_t(kPreambleBytes)) {
    parsed.reason = "no preamble";
    return parsed;
  }
  for (int i = 0; i < 7; ++i)
    if (wire[i] != 0x55) throw std::invalid_argument("preamble byte is not 0x55");
  if (wire[7] != 0xD5) throw std::invalid_argument("missing SFD");

  const uint8_t* frame = wire.data() + kPreambleBytes;
  const size_t size = wire.size() - kPreambleBytes;
  if (size < size_t(kMinFrameBytes)) {
    parsed.reason = "runt";
    return parsed;
  }
  if (size > size_t(kMaxFrameBytes)) {
    parsed.kind = FrameKind::Oversize;
    parsed.reason = "longer than 1,518 bytes";
    return parsed;
  }

  uint32_t received = 0;
  for (int i = 0; i < 4; ++i) received |= uint32_t(frame[size - 4 + i]) << (8 * i);
  if (crc32_ieee(frame, size - 4) != received) {
    parsed.reason = "bad FCS";
    return parsed;
  }

  const uint16_t ether_type = uint16_t(frame[12] << 8 | frame[13]);
  if (ether_type != kSectionEtherType) {
    parsed.kind = FrameKind::OtherType;
    parsed.reason = "EtherType";
    return parsed;
  }
  return parse_section(frame + 14, size - 18, nprb);
}

const char* frame_kind_name(FrameKind kind) {
  switch (kind) {
    case FrameKind::FcsError: return "fcs_error";
    case FrameKind::Oversize: return "oversize";
    case FrameKind::OtherType: return "other_type";
    case FrameKind::Malformed: return "malformed";
    case FrameKind::Data: return "data";
    case FrameKind::Weight: return "weight";
  }
  return "?";
}

}  // namespace dlrp
