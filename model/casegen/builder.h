#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "../src/image.h"
#include "../src/rng.h"
#include "../src/stimulus.h"

namespace dlrp {

struct CaseOptions {
  int first_symbol = 6;     // symbol of slot 0 that gets the first marker
  int precode_shift = 15;
  int window_depth = 14;
  int deadline_trim = 0;
  int data_lead = 4;        // data starts this many symbols after the first marker
  size_t case_bytes = 3u << 20;   // largest case folder
  int nprb = kCarrierPrbs;  // carrier set during configuration
};

// Counters across a carrier change: cleared again after it, or taken by a SNAPSHOT before the
// CARRIER_PRBS write and left to run on
enum class ChangeCounters { Restart, SnapshotBefore };

// SPI writes of a carrier change, each in the quiet gap after its symbol
struct ChangePlan {
  int64_t close_symbol = 0;    // BUF_CONTROL bit 0 cleared
  int64_t last_old = 0;        // last symbol sent at the old carrier
  int64_t carrier_symbol = 0;  // CARRIER_PRBS written
  int64_t links_on_symbol = 0; // WORD_CONTROL bit 0 set again
  int64_t open_symbol = 0;     // BUF_CONTROL bit 0 set again
  CarrierChange hold;
  double open_ns = 0.0;        // earliest start of a section once acceptance is open
  double traffic_ns = 0.0;     // earliest start of a counted section at the new carrier
};

// One frame waiting for a start time on a port
struct Planned {
  std::vector<uint8_t> wire;
  std::string label;
  double earliest = 0.0;
  double latest = 1e18;       // latest end
  std::vector<int> ports;
  double pinned = -1.0;       // fixed start, placed before everything else
  bool tight = false;
  bool burst = false;         // last section of a four-port burst, implies tight
  bool settle_late = false;   // may slip until each of its groups is clearly late
  int64_t symbol = -1;
  int first_group = 0;
  int last_group = 0;
  int layer = -1;             // data sections only
  int first_prb = 0;
  int prb_count = 0;

  double start = -1.0;
  int port = -1;
};

// A 56-PRB layer does not fit one frame, so every layer of a symbol travels in two or more
// sections. Half the cuts fall on a group boundary and half inside a group. Up to 53 PRBs a layer
// can also come whole, in one section.
struct TrafficStyle {
  int min_pieces = 2;
  int max_pieces = 3;
  int whole_percent = 0;
  std::vector<int> ports{0, 1, 2, 3};
  double lead_ns = 45000.0;
  Level level = Level::Normal;
  std::vector<std::pair<int, int>> fixed_pieces;  // (start, count) used instead of random cuts
  // Return false to leave a (layer, start, count) piece to the scenario
  std::function<bool(int, int, int)> keep;
};

class CaseBuilder {
public:
  CaseBuilder(std::string scenario, uint64_t seed, const CaseOptions& options);

  // TIME
  const Timebase& timebase() const { return config_.timebase; }
  int64_t first() const { return first_; }
  int64_t data_start() const { return first_ + options_.data_lead; }
  double marker(int64_t k) const { return timebase().marker_ns(k); }
  double deadline(int64_t k, int g) const { return timebase().deadline_ns(k, g); }
  // Issue time of an SPI write that lands in the quiet gap after symbol k at any carrier
  double gap_write(int64_t k) const;
  double traffic_start() const { return traffic_start_; }
  double duration(const std::vector<uint8_t>& wire, int port) const;
  int nprb() const { return nprb_; }

  // FRAMES
  DataSection data_section(int64_t k, int layer, int start, int count, Level level = Level::Normal) const;
  WeightSection weight_section(int64_t slot, int group) const;
  std::vector<uint8_t> wire(const std::vector<uint8_t>& payload, uint16_t ether_type = kSectionEtherType,
                            bool pad = true) const;
  std::vector<uint8_t> data_wire(const DataSection& section) const;
  std::vector<uint8_t> weight_wire(const WeightSection& section) const;
  const Stimulus& stimulus() const { return stimulus_; }
  Rng& rng() { return rng_; }

  // PLAN
  Planned& plan(std::vector<uint8_t> wire, std::string label, double earliest, double latest,
                std::vector<int> ports = {0, 1, 2, 3});
  Planned& plan_data(const DataSection& section, double earliest, std::vector<int> ports = {0, 1, 2, 3});
  void symbol_traffic(int64_t k, const TrafficStyle& style);
  std::vector<std::pair<int, int>> split_layer(int min_pieces, int max_pieces);
  void slot_weights(int64_t slot, double earliest, double spacing, std::vector<int> ports = {0, 1, 2, 3},
                    const std::vector<int>& skip = {}, int64_t needed_from = -1);
  void startup_weights(const std::vector<int64_t>& slots, std::vector<int> ports = {0, 1, 2, 3});
  void reserve(int port, double from, double to);
  void schedule();
  std::vector<Planned>& planned() { return planned_; }

  // Frames starting between the drop and 5 us after the return are never received
  void outage(int port, double down, double up);

  // EVENTS
  void event(double t, const std::string& text);
  void note(const std::string& text) { notes_.push_back(text); }

  // CARRIER
  // Host procedure of a carrier change from the quiet gap after symbol k on: close acceptance,
  // disable the links, write CARRIER_PRBS, enable the links and open acceptance, one write per gap.
  ChangePlan change_carrier(int64_t k, int nprb, ChangeCounters counters);

  // OUTPUT
  // Link frames of the symbols from..to are listed for comparison. Without a call every frame
  // that the model predicts is listed.
  void list_frames(int64_t from, int64_t to) { listed_.push_back({from, to}); }

  // Ends the case after the last data symbol, runs the model and writes the folder
  void finish(int64_t last_data_symbol, const std::string& folder);
  void check_status_at_end() { status_check_ = true; }

private:
  struct Busy {
    double from;
    double to;
  };

  double place(const Planned& item, int port, double earliest) const;
  bool settle(const Planned& item, double start, double length, double& next) const;
  bool status_check_ = false;
  Landing snapshot_;  // set by a SNAPSHOT before a carrier change
  std::vector<std::pair<int64_t, int64_t>> listed_;
  std::string split_summary() const;
  void write_files(const std::string& folder, const ImageResult& result, const std::vector<int64_t>& listed,
                   const ImageConfig& config, double compare_from, double compare_to, double end_ns);

  std::string scenario_;
  uint64_t seed_;
  CaseOptions options_;
  int nprb_ = kCarrierPrbs;  // carrier of the sections planned next
  Rng rng_;
  Stimulus stimulus_;
  ImageConfig config_;
  int64_t first_ = 0;
  double traffic_start_ = 0.0;
  int sequence_ = 0;
  int sclk_r_phase_ = 0;
  double ppm_xtal_ = 0.0;

  std::vector<Planned> planned_;
  std::vector<std::vector<Busy>> busy_;
  std::vector<PortOutage> outages_;
  std::vector<std::pair<double, std::string>> events_;
  std::vector<std::string> notes_;
  std::vector<PortFrame> frames_;
};

std::string hex(uint64_t value, int digits);

}  // namespace dlrp
