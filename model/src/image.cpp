#include "image.h"

#include "arrival.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <limits>
#include <queue>
#include <stdexcept>

namespace dlrp {

namespace {

constexpr double kInf = std::numeric_limits<double>::infinity();

// MARGINS THE CASES MUST KEEP
constexpr double kOnTimeMargin = 6000.0;
constexpr double kLateMargin = 2000.0;
constexpr double kEarlyMargin = 2000.0;
constexpr double kHandlingBound = 4000.0;
constexpr double kDuplicateMargin = 1000.0;
constexpr double kPortDetectBound = 10000.0;
constexpr double kCounterSlack = 1000.0;
constexpr double kInterFrameGap = 12 * 8.0;
constexpr double kRestartMargin = 10000.0;  // links enabled to the first frame the model predicts

std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

}  // namespace

std::vector<uint16_t> counter_addresses() {
  std::vector<uint16_t> out;
  for (int n = 0; n < kPorts; ++n)
    for (int k = kFramesOk; k <= kOversizeFrames; ++k) out.push_back(port_counter(n, PortCounter(k)));
  for (uint16_t a = kDataSections; a <= kGroupsTakenBack; ++a) out.push_back(a);
  for (int n = 0; n < kLinks; ++n)
    for (int k = kSymbolsSent; k <= kStale; ++k) out.push_back(link_counter(n, LinkCounter(k)));
  out.push_back(kJobsDone);
  return out;
}

std::string counter_name(uint16_t address) {
  static const char* port_names[] = {"FRAMES_OK", "FCS_ERRORS", "FIFO_OVERFLOW", "MALFORMED",
                                     "OTHER_TYPE", "SECTION_ABORTS", "LINK_DOWN", "OVERSIZE_FRAMES"};
  static const char* buffer_names[] = {"DATA_SECTIONS", "WEIGHT_SECTIONS", "PRB_EARLY", "PRB_LATE",
                                       "PRB_DUPLICATE", "PRB_ABORTED", "WEIGHT_EARLY", "WEIGHT_LATE",
                                       "WEIGHT_DUPLICATE", "GROUPS_ISSUED", "GROUPS_MUTED",
                                       "GROUPS_TAKEN_BACK"};
  static const char* link_names[] = {"SYMBOLS_SENT", "MUTED_SCHEDULER", "MUTED_FRAMER", "STALE"};
  if (address >= 0x1010 && address < 0x1030)
    return format("PORT%d_%s", (address - 0x1010) / 8, port_names[(address - 0x1010) % 8]);
  if (address >= kDataSections && address <= kGroupsTakenBack) return buffer_names[address - kDataSections];
  if (address >= 0x2010 && address < 0x2020)
    return format("LINK%d_%s", (address - 0x2010) / 4, link_names[(address - 0x2010) % 4]);
  if (address == kJobsDone) return "JOBS_DONE";
  return format("REG_%04X", address);
}

Latency fast_latency() {
  Latency l;
  l.header_ns = 50;
  l.prb_ns = 65;
  l.weight_ns = 1450;
  l.scheduler_ns = 0;
  l.tight_header_ns = 50;
  l.tight_prb_ns = 65;
  l.burst_header_ns = 50;
  l.burst_prb_ns = 65;
  l.port_detect_ns = 0;
  l.name = "fast";
  return l;
}

Latency slow_latency() {
  Latency l;
  l.header_ns = kHandlingBound;
  l.prb_ns = 0;
  l.weight_ns = kHandlingBound;
  l.scheduler_ns = 200;
  l.tight_header_ns = 350;
  l.tight_prb_ns = 100;
  l.burst_header_ns = burst_prb_ready_ns(0);
  l.burst_prb_ns = kBurstPrbClocks * kBufferClockNs;
  l.port_detect_ns = kPortDetectBound;
  l.name = "slow";
  return l;
}

double frame_duration_ns(size_t wire_bytes, double ppm) {
  return double(wire_bytes) * 8.0 / (1.0 + ppm * 1e-6);
}

namespace {

class Model {
public:
  Model(const ImageConfig& config, const std::vector<PortFrame>& frames,
        const std::vector<PortOutage>& outages, const Latency& latency)
      : config_(config), tb_(config.timebase), frames_(frames), outages_(outages), latency_(latency) {
    first_ = tb_.first_marker_symbol();
    last_scheduled_ = config_.last_marker + 2;
    scheduler_k_ = first_;
    reach_ns_ = tb_.pps_ns;
    window_depth_ = std::min(config_.window_depth, 14);
    epochs_.push_back(Epoch{});
    epochs_.back().nprb = config_.nprb;
    epochs_.back().first = first_;
  }

  ImageResult run();

private:
  struct Span {
    int first = -1;
    int last = -1;
    int count = 0;
    void add(int prb) {
      if (first < 0) first = prb;
      last = prb;
      ++count;
    }
  };

  struct Received {
    size_t frame = 0;
    double start_ns = 0.0;
    double end_ns = 0.0;
    ParsedFrame parsed;
    int64_t symbol = 0;
    int64_t slot = 0;
    size_t epoch = 0;
    Span written, late, duplicate;
  };

  struct PrbState {
    bool claimed = false;
    BfpPrb data;
  };

  struct GroupState {
    int complete = 0;
    double ready_ns = kInf;
    bool decided = false;
    bool issued = false;
    double decision_ns = 0.0;
    double release_ns = 0.0;
  };

  struct WeightState {
    bool claimed = false;
    double done_ns = kInf;
    WeightMatrix weights{};
  };

  // The data-path state between carrier changes, which a change clears
  struct Epoch {
    int nprb = kCarrierPrbs;
    int64_t first = 0;  // first symbol the scheduler handles
    std::map<int64_t, PrbState> prbs;
    std::map<int64_t, GroupState> groups;
    std::map<int64_t, WeightState> weights;
  };

  struct Duplicate {
    size_t epoch;
    int64_t symbol;
    int group;
    double end_ns;
    std::string label;
  };

  // A weight section close to a deadline matters only where the data were complete
  struct NearDeadline {
    size_t epoch;
    int64_t symbol;
    int group;
    std::string label;
  };

  enum class EventType { FrameEnd, SectionCheck, Prb, WeightDone };

  struct Event {
    double t;
    uint64_t order;
    EventType type;
    size_t item;
    int index;
  };

  struct Later {
    bool operator()(const Event& a, const Event& b) const {
      return a.t != b.t ? a.t > b.t : a.order > b.order;
    }
  };

  static int64_t prb_key(int64_t k, int layer, int prb) { return (k * 8 + layer) * 64 + prb; }
  static int64_t group_key(int64_t k, int g) { return k * 16 + g; }

  static int group_need(int nprb, int g) { return kLayers * std::min(kGroupPrbs, nprb - kGroupPrbs * g) + 1; }
  Epoch& now() { return epochs_.back(); }
  size_t current() const { return epochs_.size() - 1; }
  size_t epoch_of(int64_t k) const;
  int groups() const { return group_count(epochs_.back().nprb); }
  int group_need(int g) const { return group_need(epochs_.back().nprb, g); }
  GroupState& group(int64_t k, int g) { return now().groups[group_key(k, g)]; }
  GroupState& group_in(size_t epoch, int64_t k, int g) { return epochs_[epoch].groups[group_key(k, g)]; }
  WeightState& weight(int64_t slot, int g) { return now().weights[group_key(slot, g)]; }

  void push(double t, EventType type, size_t item, int index) {
    queue_.push(Event{t, order_++, type, item, index});
  }

  void count(uint16_t address, double from, double to, uint32_t amount = 1, std::string ambiguity = {}) {
    if (amount == 0) return;
    result_.events.push_back(CounterEvent{address, from, to, amount, std::move(ambiguity)});
  }

  void problem(const std::string& text) { result_.problems.push_back(latency_.name + ": " + text); }
  void note(const std::string& text) { result_.log.push_back(text); }

  std::string describe(const Received& r) const {
    const PortFrame& f = frames_[r.frame];
    return format("port %d frame at %.0f ns (%s)", f.port, f.start_ns, f.label.c_str());
  }

  void advance(double t);
  void schedule(double t);
  void change_carrier(const CarrierChange& change);
  int accepting(const Received& r) const;
  int64_t rejoin_boundary(double seen) const;
  bool held_off(const Received& r);
  int links_state(int64_t k) const;
  void decide(int64_t k, int g, bool issued, double when);
  void complete_component(int64_t k, int g, double t);
  int released_state(int64_t k, double t);
  bool rejoin_blocks(const Received& r, double t);

  void on_frame_end(size_t index, double t);
  void on_section_check(size_t item, double t);
  void on_data_check(size_t item, double t);
  void on_weight_check(size_t item, double t);
  void on_prb(size_t item, int index, double t);
  void on_weight_done(size_t item, double t);

  GroupOutput compute_group(const Epoch& epoch, int64_t k, int g);
  void build_frames();
  void evaluate_counters();

  const ImageConfig& config_;
  const Timebase& tb_;
  const std::vector<PortFrame>& frames_;
  const std::vector<PortOutage>& outages_;
  Latency latency_;

  int64_t first_ = 0;
  int64_t last_scheduled_ = 0;
  int64_t scheduler_k_ = 0;
  int scheduler_g_ = 0;
  double reach_ns_ = 0.0;
  int window_depth_ = 14;

  std::priority_queue<Event, std::vector<Event>, Later> queue_;
  uint64_t order_ = 0;
  std::vector<Received> received_;
  std::vector<Epoch> epochs_;
  size_t next_change_ = 0;
  std::vector<Duplicate> duplicates_;
  std::vector<NearDeadline> near_deadline_;
  ImageResult result_;
};

// SCHEDULER

size_t Model::epoch_of(int64_t k) const {
  size_t e = 0;
  while (e + 1 < epochs_.size() && epochs_[e + 1].first <= k) ++e;
  return e;
}

// The scheduler stops when a carrier change may start and resumes with a fresh data path once
// the hold has surely ended.
void Model::advance(double t) {
  for (;;) {
    if (next_change_ == config_.changes.size()) {
      schedule(t);
      return;
    }
    const CarrierChange& change = config_.changes[next_change_];
    schedule(std::min(t, change.from_ns));
    if (t < change.to_ns) return;
    change_carrier(change);
    ++next_change_;
  }
}

void Model::change_carrier(const CarrierChange& change) {
  if (change.nprb < 1 || change.nprb > kCarrierPrbs) throw std::invalid_argument("carrier out of range");
  int64_t k = tb_.next_marker_symbol(change.to_ns);
  while (tb_.deadline_ns(k, 0) <= change.to_ns + latency_.scheduler_ns) ++k;

  Epoch next;
  next.nprb = change.nprb;
  next.first = k;
  epochs_.push_back(std::move(next));
  scheduler_k_ = k;
  scheduler_g_ = 0;
  reach_ns_ = change.to_ns;
  note(format("carrier of %d PRBs from symbol %lld", change.nprb, (long long)k));
}

void Model::schedule(double t) {
  while (scheduler_k_ <= last_scheduled_) {
    const double deadline = tb_.deadline_ns(scheduler_k_, scheduler_g_);
    GroupState& g = group(scheduler_k_, scheduler_g_);
    if (g.ready_ns <= t && g.ready_ns <= deadline)
      decide(scheduler_k_, scheduler_g_, true, std::max(g.ready_ns, reach_ns_));
    else if (deadline + latency_.scheduler_ns <= t)
      decide(scheduler_k_, scheduler_g_, false, deadline + latency_.scheduler_ns);
    else
      break;

    if (++scheduler_g_ == groups()) {
      scheduler_g_ = 0;
      ++scheduler_k_;
    }
  }
}

void Model::decide(int64_t k, int g, bool issued, double when) {
  GroupState& state = group(k, g);
  state.decided = true;
  state.issued = issued;
  state.decision_ns = when;
  reach_ns_ = when;

  const double deadline = tb_.deadline_ns(k, g);
  const double send = tb_.send_ns(k, g);
  const double bound = slow_latency().scheduler_ns + 300.0;

  if (issued) {
    state.release_ns = send;
    count(kGroupsIssued, when, deadline + bound);
    count(kJobsDone, when, send);
    if (when > send - kGroupLeadWords * tb_.word_ns())
      problem(format("symbol %lld group %d issued %.0f ns before its send time", (long long)k, g, send - when));
    return;
  }

  state.release_ns = when;
  count(kGroupsMuted, deadline, deadline + bound);
  const int links = links_state(k);
  const std::string unsent = links == 1 ? "" : format("symbol %lld is sent while the links change", (long long)k);
  if (links != 0)
    for (int n = 0; n < kLinks; ++n)
      count(link_counter(n, kMutedScheduler), send, send + kGroupWords * tb_.word_ns(), 1, unsent);

  const WeightState& w = weight(Timebase::slot_index(k), g);
  if (w.done_ns > when) {
    const bool data_complete = state.complete == group_need(g) - 1;
    count(kWeightLate, deadline, deadline + bound, 1,
          data_complete ? "" : format("symbol %lld group %d lacks both weights and data", (long long)k, g));
    result_.symbols[k].weight_late_map |= 1u << g;
  }
}

void Model::complete_component(int64_t k, int g, double t) {
  GroupState& state = group(k, g);
  if (state.decided) return;
  if (++state.complete == group_need(g)) state.ready_ns = t;
}

// 1 released, 0 still in use, -1 depends on latencies the rules leave open
int Model::released_state(int64_t k, double t) {
  if (k < now().first) return 1;
  double latest = 0.0;
  for (int g = 0; g < groups(); ++g) {
    const GroupState& state = group(k, g);
    if (!state.decided) return 0;
    latest = std::max(latest, state.release_ns);
  }
  return t >= latest ? 1 : -1;
}

bool Model::rejoin_blocks(const Received& r, double t) {
  const PortFrame& f = frames_[r.frame];
  for (const PortOutage& o : outages_) {
    if (o.port != f.port || o.up_ns > r.start_ns) continue;

    auto boundary = [&](double seen) { return rejoin_boundary(seen); };
    const int64_t b = boundary(o.up_ns + latency_.port_detect_ns);
    if (b != boundary(o.up_ns) || b != boundary(o.up_ns + kPortDetectBound))
      problem(format("port %d returns too close to a slot boundary", f.port));

    const double rejoin = tb_.marker_ns(b);
    if (rejoin > r.end_ns - kEarlyMargin && rejoin < r.end_ns + kHandlingBound + kEarlyMargin)
      problem(describe(r) + " is checked too close to the rejoin boundary");
    if (t < rejoin) return true;
  }
  return false;
}

// Next slot boundary of the marker time
int64_t Model::rejoin_boundary(double seen) const {
  int64_t k = tb_.next_marker_symbol(seen);
  while (k % kSymbolsPerSlot != 0) ++k;
  return k;
}

// The ports may be held off after a carrier hold until the next slot boundary, as after a
// buffer-domain reset, so the cases send nothing in that time.
bool Model::held_off(const Received& r) {
  for (const CarrierChange& c : config_.changes) {
    if (r.end_ns + kHandlingBound + kEarlyMargin < c.from_ns) continue;
    const int64_t b = rejoin_boundary(c.to_ns + kPortDetectBound);
    if (b != rejoin_boundary(c.from_ns)) problem(format("the carrier hold at %.0f ns ends too close to a slot boundary", c.from_ns));
    if (r.end_ns - kEarlyMargin < tb_.marker_ns(b)) return true;
  }
  return false;
}

// 1 accepted, 0 dropped because acceptance is closed, -1 too close to a BUF_CONTROL write
int Model::accepting(const Received& r) const {
  auto state_at = [&](double t) {
    for (const Pause& p : config_.acceptance_closed) {
      if (t >= p.off.from_ns && t <= p.off.to_ns) return -1;
      if (t >= p.on.from_ns && t <= p.on.to_ns) return -1;
      if (t > p.off.to_ns && t < p.on.from_ns) return 0;
    }
    return 1;
  };
  const int early = state_at(r.end_ns - kEarlyMargin);
  const int late = state_at(r.end_ns + kHandlingBound + kEarlyMargin);
  return early == late ? early : -1;
}

// 1 sent, 0 not sent, -1 not predicted because the links change near its marker
int Model::links_state(int64_t k) const {
  const double marker = tb_.marker_ns(k);
  const double end = tb_.frame_end_ns(k, kCarrierPrbs);
  for (const Pause& p : config_.links_disabled) {
    if (end < p.off.from_ns || marker > p.on.to_ns + kRestartMargin) continue;
    return marker > p.off.to_ns && end < p.on.from_ns ? 0 : -1;
  }
  return 1;
}

// RECEIVE

void Model::on_frame_end(size_t index, double t) {
  const PortFrame& f = frames_[index];
  const double end = t;
  double error_until = end + kCounterSlack;

  for (const PortOutage& o : outages_) {
    if (o.port != f.port) continue;
    if (f.start_ns >= o.down_ns - 1.0 && f.start_ns < o.up_ns + kPortDetectBound)
      problem(format("port %d frame at %.0f ns starts while the port is down", f.port, f.start_ns));
    if (end > o.down_ns - kCounterSlack && f.start_ns < o.down_ns) error_until = o.up_ns + kPortDetectBound;
  }
  for (const CarrierChange& c : config_.changes)
    if (f.start_ns < c.to_ns + kEarlyMargin && end + kHandlingBound > c.from_ns - kEarlyMargin)
      problem(format("port %d frame at %.0f ns meets a carrier change", f.port, f.start_ns));

  Received r;
  r.frame = index;
  r.start_ns = f.start_ns;
  r.end_ns = end;
  r.epoch = current();
  r.parsed = parse_wire(f.wire, now().nprb);

  const ParsedFrame& p = r.parsed;
  if (p.kind == FrameKind::Oversize) {
    count(port_counter(f.port, kOversizeFrames), end, end + kCounterSlack);
    note(describe(r) + ": dropped by the MAC, " + p.reason);
    return;
  }
  if (p.kind == FrameKind::FcsError) {
    count(port_counter(f.port, kFcsErrors), end, error_until);
    note(describe(r) + ": dropped by the MAC, " + p.reason);
    return;
  }

  count(port_counter(f.port, kFramesOk), end, end + kCounterSlack);
  if (p.kind == FrameKind::OtherType) {
    count(port_counter(f.port, kOtherType), end, end + kCounterSlack);
    note(describe(r) + ": other EtherType");
    return;
  }
  if (p.kind == FrameKind::Malformed) {
    count(port_counter(f.port, kMalformed), end, end + kCounterSlack);
    note(describe(r) + ": malformed, " + p.reason);
    return;
  }

  if (p.kind == FrameKind::Data)
    r.symbol = tb_.symbol_from_header(p.data.frame, p.data.slot, p.data.symbol);
  else
    r.slot = tb_.slot_from_header(p.weight.frame, p.weight.slot);

  received_.push_back(r);
  double header = f.tight ? latency_.tight_header_ns : latency_.header_ns;
  if (f.burst) header = latency_.burst_header_ns;
  push(end + header, EventType::SectionCheck, received_.size() - 1, 0);
}

void Model::on_section_check(size_t item, double t) {
  const Received& r = received_[item];
  if (t < tb_.marker_ns(first_) + kEarlyMargin) problem(describe(r) + " arrives before the first marker");
  if (r.epoch != current()) problem(describe(r) + " is checked after a carrier change");

  const int accept = accepting(r);
  if (accept < 0) problem(describe(r) + " is checked too close to a BUF_CONTROL write");
  if (accept == 0) {
    note(describe(r) + ": dropped, acceptance closed");
    return;
  }
  if (held_off(r)) problem(describe(r) + " is checked before the slot boundary after a carrier hold");

  if (r.parsed.kind == FrameKind::Data)
    on_data_check(item, t);
  else
    on_weight_check(item, t);
}

void Model::on_data_check(size_t item, double t) {
  const Received& r = received_[item];
  const DataSection& d = r.parsed.data;
  const int64_t k = r.symbol;
  const int count_prbs = int(d.prbs.size());
  const std::string what = describe(r) + format(": symbol %lld layer %d PRB %d-%d", (long long)k, d.layer,
                                                d.start_prb, d.start_prb + count_prbs - 1);

  auto early_at = [&](double when) { return k - tb_.next_marker_symbol(when) > window_depth_; };
  const int64_t distance = k - tb_.next_marker_symbol(t);
  if (early_at(r.end_ns - kEarlyMargin) != early_at(r.end_ns + kHandlingBound + kEarlyMargin))
    problem(what + " is too close to a marker that moves the window");
  if (distance < -1) problem(what + " is more than one symbol behind the next marker");

  bool early = distance > window_depth_;
  if (!early && k - kBufferSymbols >= now().first) {
    const int state = released_state(k - kBufferSymbols, t);
    if (state < 0) problem(what + " meets the release of its buffer slot");
    early = state == 0;
  }
  if (!early && rejoin_blocks(r, t)) early = true;

  if (early) {
    count(kPrbEarly, r.end_ns, r.end_ns + kHandlingBound, uint32_t(count_prbs));
    note(what + ": early");
    return;
  }

  count(kDataSections, r.end_ns, r.end_ns + kHandlingBound);
  const bool tight = frames_[r.frame].tight;
  double step = tight ? latency_.tight_prb_ns : latency_.prb_ns;
  if (frames_[r.frame].burst) step = latency_.burst_prb_ns;
  for (int i = 0; i < count_prbs; ++i) push(t + i * step, EventType::Prb, item, i);
}

void Model::on_prb(size_t item, int index, double t) {
  const Received& r = received_[item];
  if (r.epoch != current()) {
    problem(describe(r) + " writes a PRB after a carrier change");
    return;
  }
  const DataSection& d = r.parsed.data;
  const bool tight = frames_[r.frame].tight;
  const int64_t k = r.symbol;
  const int prb = d.start_prb + index;
  const int g = prb / 4;
  const double deadline = tb_.deadline_ns(k, g);
  const std::string what = describe(r) + format(": symbol %lld layer %d PRB %d", (long long)k, d.layer, prb);

  GroupState& state = group(k, g);
  PrbState& entry = now().prbs[prb_key(k, d.layer, prb)];
  Received& outcome = received_[item];

  if (state.decided) {
    count(kPrbLate, r.end_ns, r.end_ns + kHandlingBound);
    if (!tight && r.start_ns < deadline + kLateMargin) problem(what + " is late by too small a margin");
    outcome.late.add(prb);
    return;
  }

  if (!tight && r.end_ns > deadline - kOnTimeMargin) problem(what + " is on time by too small a margin");

  if (entry.claimed) {
    count(kPrbDuplicate, r.end_ns, r.end_ns + kHandlingBound);
    duplicates_.push_back(Duplicate{current(), k, g, r.end_ns, what});
    outcome.duplicate.add(prb);
    return;
  }

  outcome.written.add(prb);
  entry.claimed = true;
  entry.data = d.prbs[index];
  complete_component(k, g, t);
}

void Model::on_weight_check(size_t item, double t) {
  const Received& r = received_[item];
  const WeightSection& w = r.parsed.weight;
  const int64_t slot = r.slot;
  const int g = w.group;
  const std::string what = describe(r) + format(": weights of slot %lld group %d", (long long)slot, g);

  if (rejoin_blocks(r, t)) problem(what + " arrives before its port rejoins");

  WeightState& state = weight(slot, g);
  if (state.claimed) {
    count(kWeightDuplicate, r.end_ns, r.end_ns + kHandlingBound);
    note(what + ": duplicate");
    return;
  }

  const int64_t previous_last = (slot - kWeightPages) * kSymbolsPerSlot + kSymbolsPerSlot - 1;
  const int page_state = released_state(previous_last, t);
  if (page_state < 0) problem(what + " meets the release of its page");
  const bool beyond_window = slot * kSymbolsPerSlot - tb_.next_marker_symbol(t) > window_depth_;
  if (page_state == 0) {
    count(kWeightEarly, r.end_ns, r.end_ns + kHandlingBound);
    note(what + ": early, page still in use");
    return;
  }
  if (beyond_window) problem(what + " has a free page but lies beyond the data window");

  bool any_open = false;
  for (int64_t k = slot * kSymbolsPerSlot; k < (slot + 1) * kSymbolsPerSlot; ++k) {
    if (k < now().first) continue;
    const double deadline = tb_.deadline_ns(k, g);
    if (deadline > r.start_ns - kLateMargin && deadline < r.end_ns + kOnTimeMargin)
      near_deadline_.push_back(NearDeadline{current(), k, g, what});
    if (!group(k, g).decided) any_open = true;
  }
  if (!any_open) problem(what + " arrives after every symbol of its slot is decided");

  count(kWeightSections, r.end_ns, r.end_ns + kHandlingBound);
  state.claimed = true;
  state.weights = w.weights;
  push(r.end_ns + latency_.weight_ns, EventType::WeightDone, item, 0);
}

void Model::on_weight_done(size_t item, double t) {
  const Received& r = received_[item];
  if (r.epoch != current()) {
    problem(describe(r) + " completes its weights after a carrier change");
    return;
  }
  const int g = r.parsed.weight.group;
  weight(r.slot, g).done_ns = t;
  for (int64_t k = r.slot * kSymbolsPerSlot; k < (r.slot + 1) * kSymbolsPerSlot; ++k)
    if (k >= now().first) complete_component(k, g, t);
}

// OUTPUT

GroupOutput Model::compute_group(const Epoch& epoch, int64_t k, int g) {
  GroupOutput out;
  out.muted = false;
  const WeightMatrix& w = epoch.weights.at(group_key(Timebase::slot_index(k), g)).weights;
  for (int j = 0; j < kGroupPrbs; ++j) {
    const int prb = 4 * g + j;
    if (prb >= epoch.nprb) continue;
    LayerPrbs layers;
    for (int l = 0; l < kLayers; ++l) layers[l] = epoch.prbs.at(prb_key(k, l, prb)).data;

    const auto values = precode_prb(layers, w, config_.precode_shift);
    for (int a = 0; a < kAntennas; ++a) {
      for (int32_t v : values[a])
        if (v == 32767 || v == -32768) ++result_.saturated_outputs;
      out.prbs[j][a] = compress_prb(values[a]);
    }
  }
  return out;
}

void Model::build_frames() {
  for (int64_t k = first_; k <= config_.last_marker; ++k) {
    if (links_state(k) != 1) continue;
    const size_t e = epoch_of(k);
    const Epoch& epoch = epochs_[e];
    if (e + 1 < epochs_.size() && tb_.marker_ns(k) > config_.changes[e].from_ns)
      problem(format("symbol %lld is sent after a carrier change, before the scheduler resumes", (long long)k));

    const int ngroups = group_count(epoch.nprb);
    std::vector<GroupOutput> outputs(static_cast<size_t>(ngroups));
    SymbolSummary& summary = result_.symbols[k];
    summary.nprb = epoch.nprb;
    for (int g = 0; g < ngroups; ++g) {
      const GroupState& state = group_in(e, k, g);
      if (!state.decided || state.decision_ns > tb_.send_ns(k, g))
        problem(format("symbol %lld group %d has no decision at its send time", (long long)k, g));
      if (state.decided && state.issued)
        outputs[size_t(g)] = compute_group(epoch, k, g);
      else
        summary.mute_map |= 1u << g;
    }
    for (int n = 0; n < kLinks; ++n)
      result_.frames[k][n] = build_link_frame(tb_.frame_of(k), Timebase::slot_of(k), Timebase::symbol_of(k), n,
                                              epoch.nprb, outputs);
  }

  for (int64_t k = first_; k <= last_scheduled_; ++k) {
    const int state = links_state(k);
    if (state == 0) continue;
    const std::string unsent = state == 1 ? "" : format("symbol %lld is sent while the links change", (long long)k);
    for (int n = 0; n < kLinks; ++n)
      count(link_counter(n, kSymbolsSent), tb_.marker_ns(k), tb_.frame_end_ns(k, epochs_[epoch_of(k)].nprb), 1,
            unsent);
  }
}

void Model::evaluate_counters() {
  for (uint16_t address : counter_addresses()) result_.counters[address] = 0;

  // The model does not follow the counters through the hold of a carrier change.
  for (const CarrierChange& c : config_.changes)
    for (const Landing* clear : {&config_.buffer_clear, &config_.word_clear})
      if (c.to_ns > clear->from_ns && c.from_ns < config_.snapshot.to_ns)
        problem(format("the counters run across the carrier change at %.0f ns", c.from_ns));

  for (const CounterEvent& e : result_.events) {
    const Landing& clear = e.address < 0x2000 ? config_.buffer_clear : config_.word_clear;
    const Landing& snap = config_.snapshot;
    const bool before = e.to_ns < clear.from_ns;
    const bool after = e.from_ns > snap.to_ns;
    const bool inside = e.from_ns > clear.to_ns && e.to_ns < snap.from_ns;
    if (before || after) continue;
    if (!inside) {
      problem(format("%s event at %.0f-%.0f ns meets a clear or snapshot", counter_name(e.address).c_str(),
                     e.from_ns, e.to_ns));
      continue;
    }
    if (!e.ambiguity.empty()) problem(counter_name(e.address) + ": " + e.ambiguity);
    result_.counters[e.address] += e.amount;
  }
}

ImageResult Model::run() {
  std::array<double, kPorts> port_free{};
  std::vector<size_t> order(frames_.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = i;
  std::stable_sort(order.begin(), order.end(),
                   [&](size_t a, size_t b) { return frames_[a].start_ns < frames_[b].start_ns; });

  for (size_t i : order) {
    const PortFrame& f = frames_[i];
    const double duration = frame_duration_ns(f.wire.size(), config_.ppm_port[f.port]);
    if (f.start_ns < port_free[f.port] + kInterFrameGap)
      problem(format("port %d frame at %.0f ns overlaps the previous frame", f.port, f.start_ns));
    port_free[f.port] = f.start_ns + duration;
    push(f.start_ns + duration, EventType::FrameEnd, i, 0);
  }

  for (const PortOutage& o : outages_)
    count(port_counter(o.port, kLinkDown), o.down_ns, o.down_ns + kPortDetectBound);

  while (!queue_.empty()) {
    const Event e = queue_.top();
    queue_.pop();
    advance(e.t);
    switch (e.type) {
      case EventType::FrameEnd: on_frame_end(e.item, e.t); break;
      case EventType::SectionCheck: on_section_check(e.item, e.t); break;
      case EventType::Prb: on_prb(e.item, e.index, e.t); break;
      case EventType::WeightDone: on_weight_done(e.item, e.t); break;
    }
    advance(e.t);
  }
  advance(tb_.frame_end_ns(last_scheduled_ + 1, kCarrierPrbs));

  for (const Received& r : received_) {
    if (r.late.count == 0 && r.duplicate.count == 0) continue;
    const DataSection& d = r.parsed.data;
    std::string text = describe(r) + format(": symbol %lld layer %d", (long long)r.symbol, d.layer);
    auto span = [&](const char* what, const Span& s) {
      if (s.count) text += format(", %s PRB %d-%d", what, s.first, s.last);
    };
    span("written", r.written);
    span("late", r.late);
    span("duplicate", r.duplicate);
    note(text);
  }

  for (const Duplicate& d : duplicates_) {
    const GroupState& state = group_in(d.epoch, d.symbol, d.group);
    if (state.ready_ns < d.end_ns + kHandlingBound + kDuplicateMargin)
      problem(d.label + " duplicate is too close to its group becoming ready");
  }

  for (const NearDeadline& n : near_deadline_)
    if (group_in(n.epoch, n.symbol, n.group).complete >= group_need(epochs_[n.epoch].nprb, n.group) - 1)
      problem(n.label + format(" is too close to the deadline of symbol %lld", (long long)n.symbol));

  build_frames();
  evaluate_counters();
  return std::move(result_);
}

}  // namespace

ImageResult run_image(const ImageConfig& config, const std::vector<PortFrame>& frames,
                      const std::vector<PortOutage>& outages, const Latency& latency) {
  Model model(config, frames, outages, latency);
  return model.run();
}

std::vector<std::string> compare_results(const ImageResult& a, const ImageResult& b) {
  std::vector<std::string> out;
  for (const auto& [address, value] : a.counters) {
    auto it = b.counters.find(address);
    const uint64_t other = it == b.counters.end() ? 0 : it->second;
    if (other != value)
      out.push_back(format("%s differs: %llu against %llu", counter_name(address).c_str(),
                           (unsigned long long)value, (unsigned long long)other));
  }
  for (const auto& [k, links] : a.frames) {
    auto it = b.frames.find(k);
    if (it == b.frames.end() || it->second != links) {
      const uint32_t ma = a.symbols.count(k) ? a.symbols.at(k).mute_map : 0;
      const uint32_t mb = b.symbols.count(k) ? b.symbols.at(k).mute_map : 0;
      out.push_back(format("symbol %lld frames differ (mute maps %04X and %04X)", (long long)k, ma, mb));
    }
  }
  if (a.frames.size() != b.frames.size()) out.push_back("different numbers of frames");
  return out;
}

}  // namespace dlrp
