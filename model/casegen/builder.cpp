#include "builder.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <map>
#include <numeric>
#include <sstream>
#include <stdexcept>

namespace dlrp {

namespace {

constexpr double kPps = 100000.0;
constexpr double kGapNs = 300.0;
constexpr double kOnTime = 6500.0;
constexpr double kLate = 2500.0;
constexpr double kMarkerLeadTicks = 150;
constexpr double kSpiWriteMin = 5400.0;   // 56 bits at 10 MHz, then the crossing
constexpr double kSpiWriteMax = 11000.0;  // still inside the gap if the SPI clock is slower
constexpr double kCheckDelay = 40000.0;
constexpr double kSpiReadSlot = 8000.0;
constexpr double kChangeNs = 8000.0;      // CARRIER_PRBS landed to the end of the hold, a few us in the RTL
constexpr double kWriteClear = 600.0;     // a section must end this long before a BUF_CONTROL write
constexpr double kAfterWrite = 13000.0;   // or no sooner than this long after it

const MacAddress kDestination = {0x02, 0x00, 0x00, 0x00, 0x10, 0x00};
const MacAddress kSource = {0x02, 0x00, 0x00, 0x00, 0x20, 0x01};

uint64_t name_hash(const std::string& text) {
  uint64_t h = 1469598103934665603ULL;
  for (char c : text) h = (h ^ uint8_t(c)) * 1099511628211ULL;
  return h;
}

std::string bytes_hex(const std::vector<uint8_t>& bytes) {
  static const char digits[] = "0123456789abcdef";
  std::string out;
  out.reserve(bytes.size() * 2);
  for (uint8_t b : bytes) {
    out.push_back(digits[b >> 4]);
    out.push_back(digits[b & 15]);
  }
  return out;
}

long long ns(double t) { return (long long)std::llround(t); }

}  // namespace

std::string hex(uint64_t value, int digits) {
  char buffer[32];
  snprintf(buffer, sizeof buffer, "%0*llx", digits, (unsigned long long)value);
  return buffer;
}

CaseBuilder::CaseBuilder(std::string scenario, uint64_t seed, const CaseOptions& options)
    : scenario_(std::move(scenario)),
      seed_(seed),
      options_(options),
      rng_(hash_mix(seed, name_hash(scenario_))),
      stimulus_(hash_mix(seed, name_hash(scenario_) + 1)),
      busy_(kPorts) {
  if (options.nprb < 1 || options.nprb > kCarrierPrbs) throw std::runtime_error("carrier out of range");
  nprb_ = options.nprb;
  config_.nprb = nprb_;
  config_.precode_shift = options.precode_shift;
  config_.window_depth = options.window_depth;

  Timebase& tb = config_.timebase;
  tb.frame_load = rng_.range(0, 255);
  tb.output_offset = int(Timebase::symbol_start_tick(options.first_symbol) - kMarkerLeadTicks);
  tb.deadline_trim = options.deadline_trim;
  tb.pps_ns = kPps;
  tb.ppm_ref = rng_.range(-30, 30);
  for (auto& ppm : config_.ppm_port) ppm = rng_.range(-50, 50);
  ppm_xtal_ = rng_.range(-50, 50);
  sclk_r_phase_ = rng_.range(0, 1);
  first_ = tb.first_marker_symbol();

  // SETUP OVER SPI
  event(20000, "spi_read 0000 444c5250 00");
  event(28000, "spi_write 2001 " + hex(uint32_t(tb.output_offset), 8));
  event(36000, "spi_write 2002 " + hex(uint32_t(options.precode_shift), 8));
  event(44000, "spi_write 1001 " + hex(uint32_t(options.window_depth), 8));
  event(52000, "spi_write 1002 " + hex(uint32_t(options.deadline_trim), 8));
  event(60000, "spi_write 2003 " + hex(0x100u | uint32_t(tb.frame_load), 8));
  event(68000, "spi_read 2001 " + hex(uint32_t(tb.output_offset), 8) + " 00");
  event(76000, "spi_read 2003 " + hex(0x100u | uint32_t(tb.frame_load), 8) + " 00");
  if (nprb_ != kCarrierPrbs) {
    event(84000, "spi_write 000a " + hex(uint32_t(nprb_), 8));
    event(84100, "carrier_wait");
  }
  event(kPps, "pps");
  event(kPps, "strobe");
  event(kPps + 3000, "spi_read 2003 " + hex(uint32_t(tb.frame_load), 8) + " 00");

  // COUNTER CLEARS
  // Each write is timed to land in the quiet gap between a frame's CRC and the
  // next group deadline, where no counter of either domain moves.
  const double word_issue = gap_write(first_);
  config_.word_clear = {word_issue + kSpiWriteMin, word_issue + kSpiWriteMax};
  event(word_issue, "spi_write 2005 00000001");

  const double buffer_issue = gap_write(first_ + 1);
  config_.buffer_clear = {buffer_issue + kSpiWriteMin, buffer_issue + kSpiWriteMax};
  event(buffer_issue, "spi_write 1004 00000001");
  traffic_start_ = config_.buffer_clear.to_ns + 500.0;

  const int64_t probe = first_ + 3;
  const uint32_t time_status = 0x80000000u | uint32_t(tb.frame_of(probe)) << 16 |
                               uint32_t(Timebase::slot_of(probe)) << 8 | uint32_t(Timebase::symbol_of(probe));
  event(std::floor(marker(first_ + 2) + 8000.0), "spi_read 2004 " + hex(time_status, 8) + " 00");
}

// The gap at 56 PRBs lies inside the gap of every narrower carrier, whose frame ends sooner.
double CaseBuilder::gap_write(int64_t k) const {
  return std::floor(timebase().frame_end_ns(k, kCarrierPrbs) - 5000.0);
}

double CaseBuilder::duration(const std::vector<uint8_t>& wire, int port) const {
  return frame_duration_ns(wire.size(), config_.ppm_port[port]);
}

// FRAMES

DataSection CaseBuilder::data_section(int64_t k, int layer, int start, int count, Level level) const {
  DataSection s;
  s.frame = timebase().frame_of(k);
  s.slot = Timebase::slot_of(k);
  s.symbol = Timebase::symbol_of(k);
  s.layer = layer;
  s.start_prb = start;
  for (int p = start; p < start + count; ++p) s.prbs.push_back(stimulus_.data_prb(k, layer, p, level));
  return s;
}

WeightSection CaseBuilder::weight_section(int64_t slot, int group) const {
  WeightSection w;
  w.frame = timebase().frame_of(slot * kSymbolsPerSlot);
  w.slot = int(slot % kSlotsPerFrame);
  w.group = group;
  w.weights = stimulus_.weights(slot, group);
  return w;
}

std::vector<uint8_t> CaseBuilder::wire(const std::vector<uint8_t>& payload, uint16_t ether_type, bool pad) const {
  return with_preamble(ethernet_frame(kDestination, kSource, ether_type, payload, pad));
}

std::vector<uint8_t> CaseBuilder::data_wire(const DataSection& section) const {
  DataSection s = section;
  s.sequence = (sequence_ + section.layer * 7 + section.start_prb) & 0xFF;
  return wire(encode_data_section(s));
}

std::vector<uint8_t> CaseBuilder::weight_wire(const WeightSection& section) const {
  return wire(encode_weight_section(section));
}

// PLAN

Planned& CaseBuilder::plan(std::vector<uint8_t> bytes, std::string label, double earliest, double latest,
                           std::vector<int> ports) {
  Planned p;
  p.wire = std::move(bytes);
  p.label = std::move(label);
  p.earliest = earliest;
  p.latest = latest;
  p.ports = std::move(ports);
  planned_.push_back(std::move(p));
  return planned_.back();
}

Planned& CaseBuilder::plan_data(const DataSection& section, double earliest, std::vector<int> ports) {
  const int64_t k = timebase().symbol_from_header(section.frame, section.slot, section.symbol);
  const int count = int(section.prbs.size());
  if (count > kMaxSectionPrbs)
    throw std::runtime_error("a data section of " + std::to_string(count) + " PRBs does not fit one frame");
  char label[64];
  snprintf(label, sizeof label, "k%lld L%d P%d-%d", (long long)k, section.layer, section.start_prb,
           section.start_prb + count - 1);
  Planned& p = plan(data_wire(section), label, std::max(earliest, traffic_start_),
                    deadline(k, section.start_prb / 4) - kOnTime, std::move(ports));
  p.symbol = k;
  p.first_group = section.start_prb / 4;
  p.last_group = (section.start_prb + count - 1) / 4;
  p.layer = section.layer;
  p.first_prb = section.start_prb;
  p.prb_count = count;
  return p;
}

std::vector<std::pair<int, int>> CaseBuilder::split_layer(int min_pieces, int max_pieces) {
  if (min_pieces < 2 || max_pieces < min_pieces) throw std::runtime_error("a layer needs at least two sections");
  if (max_pieces > nprb_) throw std::runtime_error("more sections than PRBs in a layer");
  const int n = rng_.range(min_pieces, max_pieces);
  for (;;) {
    std::vector<int> cuts{0, nprb_};
    while (int(cuts.size()) < n + 1) {
      int cut = rng_.range(1, nprb_ - 1);
      if (rng_.percent(50)) cut = std::max(kGroupPrbs, cut / kGroupPrbs * kGroupPrbs);
      else if (cut % kGroupPrbs == 0) continue;
      if (std::find(cuts.begin(), cuts.end(), cut) == cuts.end()) cuts.push_back(cut);
    }
    std::sort(cuts.begin(), cuts.end());

    std::vector<std::pair<int, int>> pieces;
    bool fits = true;
    for (size_t i = 0; i + 1 < cuts.size(); ++i) {
      pieces.push_back({cuts[i], cuts[i + 1] - cuts[i]});
      fits = fits && cuts[i + 1] - cuts[i] <= kMaxSectionPrbs;
    }
    if (fits) return pieces;
  }
}

void CaseBuilder::symbol_traffic(int64_t k, const TrafficStyle& style) {
  std::vector<DataSection> sections;
  for (int layer = 0; layer < kLayers; ++layer) {
    std::vector<std::pair<int, int>> pieces = style.fixed_pieces;
    const bool whole = style.whole_percent > 0 && nprb_ <= kMaxSectionPrbs &&
                       (style.whole_percent >= 100 || rng_.percent(style.whole_percent));
    if (pieces.empty() && whole) pieces = {{0, nprb_}};
    if (pieces.empty()) pieces = split_layer(style.min_pieces, style.max_pieces);
    for (auto [start, count] : pieces)
      if (!style.keep || style.keep(layer, start, count))
        sections.push_back(data_section(k, layer, start, count, style.level));
  }

  rng_.shuffle(sections);
  for (const DataSection& s : sections) plan_data(s, deadline(k, 0) - kOnTime - style.lead_ns, style.ports);
}

void CaseBuilder::slot_weights(int64_t slot, double earliest, double spacing, std::vector<int> ports,
                               const std::vector<int>& skip, int64_t needed_from) {
  for (int g = 0; g < group_count(nprb_); ++g) {
    if (std::find(skip.begin(), skip.end(), g) != skip.end()) continue;
    const int64_t k = std::max(slot * kSymbolsPerSlot, needed_from < 0 ? first_ : needed_from);
    char label[48];
    snprintf(label, sizeof label, "weights slot %lld group %d", (long long)slot, g);
    plan(weight_wire(weight_section(slot, g)), label, std::max(earliest + g * spacing, traffic_start_),
         deadline(k, g) - kOnTime, ports);
  }
}

void CaseBuilder::startup_weights(const std::vector<int64_t>& slots, std::vector<int> ports) {
  const double earliest = marker(first_) + 2500.0;
  const double latest = config_.buffer_clear.from_ns - 5000.0;
  for (int64_t slot : slots)
    for (int g = 0; g < group_count(nprb_); ++g) {
      char label[48];
      snprintf(label, sizeof label, "weights slot %lld group %d", (long long)slot, g);
      plan(weight_wire(weight_section(slot, g)), label, earliest, latest, ports);
    }
}

void CaseBuilder::reserve(int port, double from, double to) { busy_[port].push_back({from, to}); }

double CaseBuilder::place(const Planned& item, int port, double earliest) const {
  const double length = duration(item.wire, port);
  double start = std::ceil(earliest);
  bool moved = true;
  while (moved) {
    moved = false;
    for (const Busy& b : busy_[port])
      if (start < b.to + kGapNs && start + length > b.from - kGapNs) {
        start = std::ceil(b.to + kGapNs);
        moved = true;
      }
  }
  return start;
}

bool CaseBuilder::settle(const Planned& item, double start, double length, double& next) const {
  for (int g = item.first_group; g <= item.last_group; ++g) {
    const double d = deadline(item.symbol, g);
    if (start + length <= d - kOnTime || start >= d + kLate) continue;
    next = d + kLate;
    return false;
  }
  return true;
}

void CaseBuilder::schedule() {
  for (Planned& item : planned_) {
    if (item.pinned < 0 || item.port >= 0) continue;
    item.port = item.ports.front();
    item.start = std::ceil(item.pinned);
    if (place(item, item.port, item.start) != item.start)
      throw std::runtime_error("pinned frame " + item.label + " overlaps another");
    busy_[item.port].push_back({item.start, item.start + duration(item.wire, item.port)});
  }

  std::vector<size_t> order;
  for (size_t i = 0; i < planned_.size(); ++i)
    if (planned_[i].port < 0) order.push_back(i);
  std::stable_sort(order.begin(), order.end(),
                   [&](size_t a, size_t b) { return planned_[a].earliest < planned_[b].earliest; });

  // Frames are placed greedily in order of their earliest start. A frame that misses its latest
  // end moves ahead of the frames that may start with it, or before, and the placement starts over.
  const std::vector<std::vector<Busy>> pinned_busy = busy_;
  for (int attempt = 0;; ++attempt) {
    busy_ = pinned_busy;
    size_t failed = order.size();
    std::string failure;
    for (size_t n = 0; n < order.size() && failed == order.size(); ++n) {
      Planned& item = planned_[order[n]];
      double best = 1e18;
      int best_port = -1;
      for (int port : item.ports) {
        const double length = duration(item.wire, port);
        double start = place(item, port, item.earliest);
        double next = 0.0;
        while (item.settle_late && !settle(item, start, length, next)) start = place(item, port, next);
        if (start < best) {
          best = start;
          best_port = port;
        }
      }
      const double end = best + duration(item.wire, best_port);
      item.start = best;
      item.port = best_port;
      busy_[best_port].push_back({best, end});
      if (end > item.latest) {
        failed = n;
        std::ostringstream text;
        text << "cannot place " << item.label << ": ends at " << ns(end) << " ns, latest " << ns(item.latest);
        failure = text.str();
      }
    }
    if (failed == order.size()) return;

    size_t to = failed;
    while (to > 0 && planned_[order[to - 1]].earliest >= planned_[order[failed]].earliest) --to;
    if (to == failed && to > 0) --to;
    if (to == failed || attempt == 500) throw std::runtime_error(failure);
    std::rotate(order.begin() + long(to), order.begin() + long(failed), order.begin() + long(failed) + 1);
    for (size_t i : order) planned_[i].port = -1;
  }
}

void CaseBuilder::outage(int port, double down, double up) {
  outages_.push_back(PortOutage{port, std::floor(down), std::floor(up)});
  event(std::floor(down), "port_down " + std::to_string(port));
  event(std::floor(up), "port_up " + std::to_string(port));
}

void CaseBuilder::event(double t, const std::string& text) { events_.push_back({std::floor(t), text}); }

// CARRIER

ChangePlan CaseBuilder::change_carrier(int64_t k, int nprb, ChangeCounters counters) {
  if (nprb < 1 || nprb > kCarrierPrbs) throw std::runtime_error("carrier out of range");
  auto landing = [](double issue) { return Landing{issue + kSpiWriteMin, issue + kSpiWriteMax}; };

  // Counters taken before the change need a gap in which no section is checked and no group is
  // decided or sent, which comes only once acceptance is closed and the links are off.
  const int64_t carrier_symbol = counters == ChangeCounters::SnapshotBefore ? k + 3 : k + 2;
  if (counters == ChangeCounters::SnapshotBefore) {
    const double issue = gap_write(k + 2);
    snapshot_ = landing(issue);
    event(issue, "spi_write 0005 00000001");
  }

  // The ports may be held off after the hold until the next slot boundary, so acceptance opens
  // just after one.
  if ((carrier_symbol + 2) % kSymbolsPerSlot != 0)
    throw std::runtime_error("acceptance must open in the first symbol of a slot");

  ChangePlan plan;
  plan.close_symbol = k;
  plan.last_old = k + 1;
  plan.carrier_symbol = carrier_symbol;
  plan.links_on_symbol = carrier_symbol + 1;
  plan.open_symbol = carrier_symbol + 2;

  // No section may be checked while a BUF_CONTROL write lands, and the ports are quiet through
  // the hold, because the frame FIFOs are emptied under a held parser.
  const double close = gap_write(k);
  const double links_off = gap_write(k + 1);
  const double carrier = gap_write(carrier_symbol);
  const double links_on = gap_write(plan.links_on_symbol);
  const double open = gap_write(plan.open_symbol);
  event(close, "spi_write 1000 000000f0");
  event(links_off, "spi_write 2000 00000000");
  event(carrier, "spi_write 000a " + hex(uint32_t(nprb), 8));
  event(carrier + 100.0, "carrier_wait");
  event(links_on, "spi_write 2000 00000001");
  event(open, "spi_write 1000 000000f1");

  plan.hold = CarrierChange{carrier + kSpiWriteMin, carrier + kSpiWriteMax + kChangeNs, nprb};
  config_.changes.push_back(plan.hold);
  config_.acceptance_closed.push_back(Pause{landing(close), landing(open)});
  config_.links_disabled.push_back(Pause{landing(links_off), landing(links_on)});
  for (int port = 0; port < kPorts; ++port) {
    reserve(port, close - kWriteClear, close + kAfterWrite);
    reserve(port, carrier - kWriteClear, plan.hold.to_ns + 2500.0);
    reserve(port, open - kWriteClear, open + kAfterWrite);
  }
  plan.open_ns = open + kAfterWrite;
  plan.traffic_ns = plan.open_ns;

  if (counters == ChangeCounters::Restart) {
    const double word_issue = gap_write(plan.open_symbol + 1);
    config_.word_clear = landing(word_issue);
    event(word_issue, "spi_write 2005 00000001");
    const double buffer_issue = gap_write(plan.open_symbol + 2);
    config_.buffer_clear = landing(buffer_issue);
    event(buffer_issue, "spi_write 1004 00000001");
    plan.traffic_ns = config_.buffer_clear.to_ns + 500.0;
  }
  nprb_ = nprb;
  return plan;
}

// FINISH

void CaseBuilder::finish(int64_t last_data_symbol, const std::string& folder) {
  bool placed = std::all_of(planned_.begin(), planned_.end(), [](const Planned& p) { return p.port >= 0; });
  if (!placed) schedule();

  for (const Planned& p : planned_) {
    bool lost = false;
    for (const PortOutage& o : outages_)
      if (p.port == o.port && p.start >= o.down_ns && p.start < o.up_ns + 5000.0) lost = true;
    if (lost) {
      note("lost on port " + std::to_string(p.port) + ": " + p.label);
      continue;
    }
    frames_.push_back(PortFrame{p.port, p.start, p.wire, p.tight || p.burst, p.label, p.burst});
  }

  if (snapshot_.to_ns > 0.0) {
    config_.snapshot = snapshot_;
  } else {
    const double snapshot_issue = gap_write(last_data_symbol);
    config_.snapshot = {snapshot_issue + kSpiWriteMin, snapshot_issue + kSpiWriteMax};
    event(snapshot_issue, "spi_write 0005 00000001");
  }
  const double check = gap_write(last_data_symbol) + kCheckDelay;
  event(check, "check_counters");
  const double end_ns = check + kSpiReadSlot * double(counter_addresses().size()) + 50000.0;

  // Both copies and the register read back the carrier in force
  if (config_.nprb != kCarrierPrbs || !config_.changes.empty()) {
    const uint32_t n = uint32_t(nprb_);
    event(end_ns - 80000.0, "spi_read 000a " + hex(n << 8 | n, 8) + " 00");
    event(end_ns - 70000.0, "spi_read 1005 " + hex(n, 8) + " 00");
    event(end_ns - 60000.0, "spi_read 2006 " + hex(n, 8) + " 00");
  }

  // Reference present needs a whole 1 ms window, so only a long case can see it.
  // REF_LOST is cleared first, because it may be set from power-up.
  if (status_check_) {
    event(end_ns - 40000.0, "spi_write 0002 00000001");
    event(end_ns - 30000.0, "spi_read 0002 0000000e 00");
  }

  config_.last_marker = last_data_symbol + 1;

  const ImageResult fast = run_image(config_, frames_, outages_, fast_latency());
  const ImageResult slow = run_image(config_, frames_, outages_, slow_latency());
  std::vector<std::string> issues = fast.problems;
  issues.insert(issues.end(), slow.problems.begin(), slow.problems.end());
  for (const std::string& d : compare_results(fast, slow)) issues.push_back("fast and slow runs: " + d);
  if (!issues.empty()) {
    std::ostringstream text;
    text << scenario_ << ": the case is not robust:\n";
    for (size_t i = 0; i < issues.size() && i < 40; ++i) text << "  " << issues[i] << "\n";
    throw std::runtime_error(text.str());
  }

  // The compare window covers the last run of listed symbols, and frames listed before it are
  // compared as well.
  std::vector<int64_t> listed;
  for (int64_t k = first_; k <= config_.last_marker; ++k) {
    bool wanted = listed_.empty();
    for (auto [from, to] : listed_) wanted = wanted || (k >= from && k <= to);
    if (wanted && fast.frames.count(k)) listed.push_back(k);
  }
  if (listed.empty()) throw std::runtime_error(scenario_ + ": no frame to compare");
  size_t run = listed.size() - 1;
  while (run > 0 && listed[run - 1] == listed[run] - 1) --run;
  const double compare_from = marker(listed[run]) - 2000.0;
  const double compare_to = 0.5 * (marker(listed.back()) + marker(listed.back() + 1));

  note("");
  note(split_summary());
  write_files(folder, fast, listed, config_, compare_from, compare_to, end_ns);
}

std::string CaseBuilder::split_summary() const {
  struct Layer {
    std::vector<const Planned*> pieces;
  };
  std::map<std::pair<int64_t, int>, Layer> layers;
  for (const Planned& p : planned_)
    if (p.layer >= 0) layers[{p.symbol, p.layer}].pieces.push_back(&p);

  int split = 0, spread = 0, reversed = 0, inside = 0;
  for (auto& [key, layer] : layers) {
    auto& pieces = layer.pieces;
    if (pieces.size() < 2) continue;
    ++split;
    std::sort(pieces.begin(), pieces.end(), [](auto a, auto b) { return a->first_prb < b->first_prb; });
    bool ports = false, order = false, cut_inside = false;
    for (size_t i = 1; i < pieces.size(); ++i) {
      ports = ports || pieces[i]->port != pieces[0]->port;
      order = order || pieces[i]->start < pieces[i - 1]->start;
      cut_inside = cut_inside || pieces[i]->first_prb % kGroupPrbs != 0;
    }
    spread += ports;
    reversed += order;
    inside += cut_inside;
  }
  std::ostringstream text;
  text << "Layers of a symbol sent in two or more sections: " << split << ", of which " << spread
       << " use more than one port, " << reversed << " send higher PRBs first and " << inside
       << " are cut inside a group.";
  return text.str();
}

void CaseBuilder::write_files(const std::string& folder, const ImageResult& result,
                              const std::vector<int64_t>& listed, const ImageConfig& config,
                              double compare_from, double compare_to, double end_ns) {
  namespace fs = std::filesystem;
  fs::create_directories(folder);
  const Timebase& tb = config.timebase;
  const std::string banner = "# Generated by model/casegen (scenario " + scenario_ + ", seed " +
                             std::to_string(seed_) + "). Regenerate with make -C model cases.\n";
  size_t total = 0;
  auto write = [&](const std::string& name, const std::string& text) {
    std::ofstream out(fs::path(folder) / name, std::ios::binary);
    out << banner << text;
    total += banner.size() + text.size();
  };

  // CONFIG
  std::ostringstream c;
  c << "seed " << seed_ << "\n"
    << "nprb " << config.nprb << "\n"
    << "output_offset " << tb.output_offset << "\n"
    << "precode_shift " << config.precode_shift << "\n"
    << "window_depth " << config.window_depth << "\n"
    << "deadline_trim " << tb.deadline_trim << "\n"
    << "frame_load " << tb.frame_load << "\n"
    << "compare_from_ns " << ns(compare_from) << "\n"
    << "compare_to_ns " << ns(compare_to) << "\n"
    << "end_ns " << ns(end_ns) << "\n";
  for (int n = 0; n < kPorts; ++n) c << "ppm_port" << n << " " << ns(config.ppm_port[n]) << "\n";
  c << "ppm_ref " << ns(tb.ppm_ref) << "\n"
    << "ppm_xtal " << ns(ppm_xtal_) << "\n"
    << "sclk_r_phase " << sclk_r_phase_ << "\n";
  write("config.txt", c.str());

  // EVENTS
  std::vector<std::pair<double, std::string>> events = events_;
  std::stable_sort(events.begin(), events.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });
  std::ostringstream e;
  for (const auto& [t, text] : events) e << ns(t) << " " << text << "\n";
  write("events.txt", e.str());

  // PORTS
  for (int n = 0; n < kPorts; ++n) {
    std::vector<const PortFrame*> list;
    for (const PortFrame& f : frames_)
      if (f.port == n) list.push_back(&f);
    std::stable_sort(list.begin(), list.end(), [](auto a, auto b) { return a->start_ns < b->start_ns; });
    std::ostringstream p;
    for (const PortFrame* f : list) p << ns(f->start_ns) << " " << bytes_hex(f->wire) << "\n";
    write("port" + std::to_string(n) + ".txt", p.str());
  }

  // LINKS
  for (int n = 0; n < kLinks; ++n) {
    std::ostringstream l;
    for (int64_t k : listed) {
      l << "frame " << tb.frame_of(k) << " slot " << Timebase::slot_of(k) << " symbol " << Timebase::symbol_of(k)
        << " marker_ns " << ns(tb.marker_ns(k)) << "\n";
      const auto& words = result.frames.at(k)[n];
      for (size_t i = 0; i < words.size(); ++i) l << (i ? " " : "") << hex(words[i], 4);
      l << "\n";
    }
    write("link" + std::to_string(n) + ".txt", l.str());
  }

  // COUNTERS
  std::ostringstream r;
  r << "# Shadow copies taken by the SNAPSHOT write. Counters count from the COUNTER_CLEAR writes.\n";
  for (uint16_t address : counter_addresses())
    r << "# " << counter_name(address) << "\n" << hex(shadow_address(address), 4) << " "
      << hex(result.counters.at(address), 8) << "\n";
  write("counters.txt", r.str());

  // EXPECT
  std::ostringstream x;
  for (const std::string& line : notes_)
    if (line.rfind("lost on", 0) != 0) x << line << "\n";
  bool lost_heading = false;
  for (const std::string& line : notes_) {
    if (line.rfind("lost on", 0) != 0) continue;
    if (!lost_heading) x << "\nFrames never sent because their port is down:\n";
    lost_heading = true;
    x << "  " << line.substr(line.find(": ") + 2) << "\n";
  }
  if (config.changes.empty())
    x << "\nCounters count from the COUNTER_CLEAR writes, which follow the first two markers.\n";
  x << "\nSymbols compared, with their muted groups (after the semicolon, those muted for lack of weights):\n";
  const bool show_carrier = !config.changes.empty();
  for (int64_t k : listed) {
    const SymbolSummary& s = result.symbols.at(k);
    const int ngroups = group_count(s.nprb);
    std::string muted, late;
    for (int g = 0; g < ngroups; ++g) {
      if (s.mute_map >> g & 1) muted += (muted.empty() ? "" : " ") + std::to_string(g);
      if (s.weight_late_map >> g & 1) late += (late.empty() ? "" : " ") + std::to_string(g);
    }
    if (s.mute_map == (1u << ngroups) - 1) muted = "all";
    x << "  frame " << tb.frame_of(k) << " slot " << Timebase::slot_of(k) << " symbol " << Timebase::symbol_of(k)
      << (show_carrier ? " (" + std::to_string(s.nprb) + " PRBs)" : "") << ": "
      << (muted.empty() ? "none" : muted) << (late.empty() ? "" : "; " + late) << "\n";
  }
  x << "\nCounters that are not zero:\n";
  for (const auto& [address, value] : result.counters)
    if (value) x << "  " << counter_name(address) << " " << value << "\n";
  x << "\nSaturated precoder outputs: " << result.saturated_outputs << "\n";
  x << "\nSections and frames that are not simply written:\n";
  for (const std::string& line : result.log) x << "  " << line << "\n";
  write("expect.txt", x.str());

  if (total > options_.case_bytes)
    throw std::runtime_error(scenario_ + ": case folder is " + std::to_string(total) + " bytes");
}

}  // namespace dlrp
