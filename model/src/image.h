#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "link.h"
#include "section.h"
#include "timebase.h"

namespace dlrp {

constexpr int kPorts = 4;

// COUNTER ADDRESSES
enum PortCounter { kFramesOk, kFcsErrors, kFifoOverflow, kMalformed, kOtherType, kSectionAborts, kLinkDown, kOversizeFrames };
enum LinkCounter { kSymbolsSent, kMutedScheduler, kMutedFramer, kStale };

constexpr uint16_t port_counter(int port, PortCounter k) { return uint16_t(0x1010 + 8 * port + k); }
constexpr uint16_t link_counter(int link, LinkCounter k) { return uint16_t(0x2010 + 4 * link + k); }
constexpr uint16_t kDataSections = 0x1030;
constexpr uint16_t kWeightSections = 0x1031;
constexpr uint16_t kPrbEarly = 0x1032;
constexpr uint16_t kPrbLate = 0x1033;
constexpr uint16_t kPrbDuplicate = 0x1034;
constexpr uint16_t kPrbAborted = 0x1035;
constexpr uint16_t kWeightEarly = 0x1036;
constexpr uint16_t kWeightLate = 0x1037;
constexpr uint16_t kWeightDuplicate = 0x1038;
constexpr uint16_t kGroupsIssued = 0x1039;
constexpr uint16_t kGroupsMuted = 0x103A;
constexpr uint16_t kGroupsTakenBack = 0x103B;
constexpr uint16_t kJobsDone = 0x2020;

std::vector<uint16_t> counter_addresses();
std::string counter_name(uint16_t address);
inline uint16_t shadow_address(uint16_t address) {
  return uint16_t(address < 0x2000 ? 0x3000 + (address - 0x1000) : 0x3100 + (address - 0x2000));
}

// INPUTS
struct PortFrame {
  int port = 0;
  double start_ns = 0.0;
  std::vector<uint8_t> wire;
  bool tight = false;  // handled with the tighter latency bounds of a directed case
  std::string label;
  bool burst = false;  // one of the last sections of a burst that ends on four ports together
};

struct PortOutage {
  int port = 0;
  double down_ns = 0.0;
  double up_ns = 0.0;
};

// Time span in which an SPI write (counter clear or snapshot) takes effect
struct Landing {
  double from_ns = 0.0;
  double to_ns = 0.0;
};

// Acceptance or the links switched off by one write and on again by a later one
struct Pause {
  Landing off;
  Landing on;
};

// A CARRIER_PRBS write: the data path of both domains is held from no sooner than from_ns to no
// later than to_ns, and runs at nprb afterwards
struct CarrierChange {
  double from_ns = 0.0;
  double to_ns = 0.0;
  int nprb = kCarrierPrbs;
};

struct ImageConfig {
  Timebase timebase;
  int nprb = kCarrierPrbs;
  int precode_shift = 15;
  int window_depth = 14;
  std::array<double, kPorts> ppm_port{};
  Landing buffer_clear;
  Landing word_clear;
  Landing snapshot;
  int64_t last_marker = 0;
  std::vector<Pause> acceptance_closed;  // BUF_CONTROL bit 0
  std::vector<Pause> links_disabled;     // WORD_CONTROL bit 0
  std::vector<CarrierChange> changes;
};

// Bounds on the latencies that the rules leave to the RTL
struct Latency {
  double header_ns = 0.0;      // frame end to window check
  double prb_ns = 0.0;         // from one PRB to the next
  double weight_ns = 0.0;      // frame end to weights complete
  double scheduler_ns = 0.0;   // deadline to mute
  double tight_header_ns = 0.0;
  double tight_prb_ns = 0.0;
  double burst_header_ns = 0.0;  // frame end to the first PRB complete
  double burst_prb_ns = 0.0;
  double port_detect_ns = 0.0; // port up to port seen up
  std::string name;
};

Latency fast_latency();
Latency slow_latency();

double frame_duration_ns(size_t wire_bytes, double ppm);

// OUTPUTS
struct CounterEvent {
  uint16_t address = 0;
  double from_ns = 0.0;
  double to_ns = 0.0;
  uint32_t amount = 1;
  std::string ambiguity;  // set when the rules do not fix whether it counts
};

struct SymbolSummary {
  int nprb = kCarrierPrbs;
  uint32_t mute_map = 0;
  uint32_t weight_late_map = 0;
};

// Frames and summaries hold only the symbols whose link frames the model predicts, which leaves out
// those sent while the links are disabled or just after they are enabled again.
struct ImageResult {
  std::map<int64_t, std::array<std::vector<uint16_t>, kLinks>> frames;
  std::map<int64_t, SymbolSummary> symbols;
  std::map<uint16_t, uint64_t> counters;
  std::vector<CounterEvent> events;
  std::vector<std::string> problems;
  std::vector<std::string> log;
  int saturated_outputs = 0;
};

ImageResult run_image(const ImageConfig& config, const std::vector<PortFrame>& frames,
                      const std::vector<PortOutage>& outages, const Latency& latency);

// Empty when the two runs agree, else the first differences
std::vector<std::string> compare_results(const ImageResult& a, const ImageResult& b);

}  // namespace dlrp
