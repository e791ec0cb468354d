#include "scenarios.h"

#include <algorithm>
#include <cmath>
#include <sstream>
#include <stdexcept>

#include "../src/arrival.h"

namespace dlrp {

namespace {

constexpr double kOnTime = 6500.0;
constexpr double kLate = 2500.0;
constexpr double kNever = 1e18;

// Cuts at 14 and 42 fall inside a group, the cut at 28 on a boundary
const std::vector<std::pair<int, int>> kQuarters = {{0, 14}, {14, 14}, {28, 14}, {42, 14}};

// A section that starts 2.5 us after the deadline of the last group it touches
Planned& plan_late(CaseBuilder& b, const DataSection& s, int port) {
  const int64_t k = b.timebase().symbol_from_header(s.frame, s.slot, s.symbol);
  const int last_group = (s.start_prb + int(s.prbs.size()) - 1) / kGroupPrbs;
  Planned& p = b.plan_data(s, 0, {port});
  p.pinned = b.deadline(k, last_group) + kLate;
  p.latest = kNever;
  return p;
}

// A section whose PRBs carry other values than the real ones
DataSection altered(const CaseBuilder& b, DataSection s, int variant) {
  const int64_t k = b.timebase().symbol_from_header(s.frame, s.slot, s.symbol);
  for (size_t i = 0; i < s.prbs.size(); ++i)
    s.prbs[i] = b.stimulus().other_prb(k, s.layer, s.start_prb + int(i), variant);
  return s;
}

void full_rate(CaseBuilder& b, const std::string& folder) {
  b.note("Full-rate traffic at 56 PRBs, 8 layers and 16 antennas. Every layer of every symbol travels in");
  b.note("two or three sections of at most 53 PRBs, cut at a group boundary or inside a group and shuffled");
  b.note("across the four ports, and the weights of slot 1 are mixed into the data. One symbol is sent");
  b.note("near full scale, so some precoder outputs saturate and the output exponents reach 7.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 9;
  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k == first + 5) style.level = Level::Hot;
    b.symbol_traffic(k, style);
  }
  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void stalls(CaseBuilder& b, const std::string& folder) {
  b.note("Gaps and bursts. Port 2 stalls before its share of one symbol (layer 5) and then sends it as a");
  b.note("burst of one-group sections that starts with the last group, so the later groups are in time");
  b.note("and the early ones are late and muted. Two symbols arrive as a burst in which all four ports");
  b.note("write quarters of the same layer at once. One symbol is never sent (all groups muted), and the");
  b.note("three after it arrive back to back. PRECODE_SHIFT is 14, so a few outputs saturate.");

  b.startup_weights({0});
  const int64_t first = b.data_start();

  TrafficStyle normal;
  b.symbol_traffic(first, normal);
  b.symbol_traffic(first + 1, normal);

  // Port 2 silent, then late one-group sections of layer 5
  const int64_t stalled = first + 2;
  b.reserve(2, b.marker(first + 1) - 10000.0, b.deadline(stalled, 0) + kLate);
  TrafficStyle others;
  others.ports = {0, 1, 3};
  others.keep = [](int layer, int, int) { return layer != 5; };
  b.symbol_traffic(stalled, others);
  for (int g = group_count(b.nprb()) - 1; g >= 0; --g) {
    const int start = 4 * g;
    const int count = std::min(4, b.nprb() - start);
    Planned& p = b.plan_data(b.data_section(stalled, 5, start, count), b.deadline(stalled, 0) + kLate, {2});
    p.latest = kNever;
    p.settle_late = true;
  }
  TrafficStyle after_stall;
  after_stall.lead_ns = 65000.0;
  b.symbol_traffic(first + 3, after_stall);

  // Both symbols in quarter sections, layer by layer on all ports
  for (int64_t k = first + 4; k <= first + 5; ++k)
    for (int layer = 0; layer < kLayers; ++layer)
      for (int q = 0; q < 4; ++q) {
        const auto [start, count] = kQuarters[q];
        b.plan_data(b.data_section(k, layer, start, count), b.deadline(first + 3, 0) - 8000.0, {q});
      }

  // Nothing for one symbol, then three at once
  const int64_t gap = first + 6;
  TrafficStyle burst;
  burst.max_pieces = 2;
  for (int64_t k = gap + 1; k <= gap + 3; ++k) {
    burst.lead_ns = b.deadline(k, 0) - kOnTime - (b.deadline(gap, 0) + 3000.0);
    b.symbol_traffic(k, burst);
  }

  b.slot_weights(1, b.marker(first + 1) + 2500.0, 1500.0, {0, 1, 3});
  b.finish(gap + 3, folder);
}

void errors(CaseBuilder& b, const std::string& folder) {
  b.note("Error frames among ordinary traffic: bad FCS, truncated frames, runts, malformed headers and");
  b.note("lengths, other EtherTypes and a VLAN tag. Every corrupted copy carries values other than the");
  b.note("real section, so a copy that got through would change the link words. Layer 3, PRBs 20 to 27");
  b.note("of one symbol exist only with a bad FCS, so groups 5 and 6 of that symbol are muted. The last");
  b.note("symbol sets the ignored exponent bits 7 to 3 in every PRB.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 7;
  const double lead = 55000.0;
  auto window = [&](int64_t k) { return b.deadline(k, 0) - kOnTime - lead; };

  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    style.lead_ns = lead - 8000.0;
    if (k == first + 1) style.keep = [](int layer, int, int) { return layer != 3; };
    if (k == first + 4) style.keep = [](int layer, int, int) { return layer != 2; };
    if (k != last) {
      b.symbol_traffic(k, style);
      continue;
    }
    for (int layer = 0; layer < kLayers; ++layer)
      for (auto [start, count] : b.split_layer(2, 2)) {
        DataSection s = b.data_section(k, layer, start, count);
        s.exponent_spare = 0x1F;
        b.plan_data(s, window(k) + 8000.0);
      }
  }

  // Lost layer 3 piece
  const int64_t k1 = first + 1;
  b.plan_data(b.data_section(k1, 3, 0, 20), window(k1) + 8000.0);
  b.plan_data(b.data_section(k1, 3, 28, 28), window(k1) + 8000.0);
  {
    std::vector<uint8_t> bad = b.data_wire(b.data_section(k1, 3, 20, 8));
    bad[40] ^= 0x10;
    b.plan(bad, "k" + std::to_string(k1) + " L3 P20-27 bad FCS", window(k1), b.deadline(k1, 5) - kOnTime);
  }

  // Malformed sections
  const int64_t k2 = first + 2;
  struct Variant {
    const char* name;
    int start;
    int count;
    int byte;
    int value;
  };
  const Variant variants[] = {
      {"version 2", 0, 13, 0, 0x21},      {"type 3", 13, 13, 0, 0x13},     {"slot 20", 26, 13, 2, 20},
      {"symbol 14", 39, 12, 3, 14},       {"layer 8", 0, 4, 4, 8},         {"start 56", 0, 1, 5, 56},
      {"start + count 57", 45, 11, 6, 12}, {"count 0", 0, 1, 6, 0},         {"one PRB too many", 4, 3, 6, 2},
      {"one PRB short", 8, 2, 6, 3},
  };
  int variant_index = 0;
  for (const Variant& v : variants) {
    DataSection s = altered(b, b.data_section(k2, variant_index % kLayers, v.start, v.count), variant_index);
    std::vector<uint8_t> payload = encode_data_section(s);
    payload[size_t(v.byte)] = uint8_t(v.value);
    if (std::string(v.name) == "count 0") payload.resize(kSectionHeaderBytes);
    b.plan(b.wire(payload), "k" + std::to_string(k2) + " malformed: " + v.name, window(k2), b.deadline(k2, 0) - kOnTime);
    ++variant_index;
  }
  {
    std::vector<uint8_t> payload = encode_data_section(altered(b, b.data_section(k2, 6, 20, 1), 11));
    payload.resize(50, 0);
    b.plan(b.wire(payload), "k" + std::to_string(k2) + " malformed: padded beyond 46 bytes", window(k2),
           b.deadline(k2, 0) - kOnTime);
  }

  // Other EtherTypes
  const int64_t k3 = first + 3;
  {
    const auto payload = encode_data_section(altered(b, b.data_section(k3, 0, 0, 17), 1));
    b.plan(b.wire(payload, 0x88B6), "k" + std::to_string(k3) + " EtherType 88B6", window(k3), b.deadline(k3, 0) - kOnTime);

    std::vector<uint8_t> tagged = {0x00, 0x05, 0x88, 0xB5};
    const auto section = encode_data_section(altered(b, b.data_section(k3, 1, 17, 17), 2));
    tagged.insert(tagged.end(), section.begin(), section.end());
    b.plan(b.wire(tagged, 0x8100), "k" + std::to_string(k3) + " VLAN tagged section", window(k3),
           b.deadline(k3, 0) - kOnTime);

    std::vector<uint8_t> ip(60);
    for (size_t i = 0; i < ip.size(); ++i) ip[i] = uint8_t(b.rng().below(256));
    ip[0] = 0x45;
    b.plan(b.wire(ip, 0x0800), "k" + std::to_string(k3) + " IPv4", window(k3), b.deadline(k3, 0) - kOnTime);
  }

  // Runt, and the same PRB in a padded 64-byte frame
  const int64_t k4 = first + 4;
  {
    const auto runt = encode_data_section(altered(b, b.data_section(k4, 2, 10, 1), 3));
    b.plan(b.wire(runt, kSectionEtherType, false), "k" + std::to_string(k4) + " L2 P10 runt of 54 bytes",
           window(k4), b.deadline(k4, 0) - kOnTime);
    b.plan_data(b.data_section(k4, 2, 0, 10), window(k4) + 8000.0);
    b.plan_data(b.data_section(k4, 2, 10, 1), window(k4) + 8000.0);
    b.plan_data(b.data_section(k4, 2, 11, 45), window(k4) + 8000.0);
  }

  // Truncated frame and bad FCS copies
  const int64_t k5 = first + 5;
  {
    std::vector<uint8_t> cut = b.data_wire(altered(b, b.data_section(k5, 4, 0, 53), 4));
    cut.resize(700);
    b.plan(cut, "k" + std::to_string(k5) + " L4 truncated", window(k5), b.deadline(k5, 0) - kOnTime);
  }
  const int64_t k6 = first + 6;
  {
    std::vector<uint8_t> bad = b.data_wire(altered(b, b.data_section(k6, 6, 3, 53), 5));
    bad.back() ^= 0x01;
    b.plan(bad, "k" + std::to_string(k6) + " L6 bad FCS", window(k6), b.deadline(k6, 0) - kOnTime);
  }

  // Weights: every group of slot 1, and two malformed weight sections
  b.slot_weights(1, b.marker(first) + 2500.0, 2500.0);
  {
    auto payload = encode_weight_section(b.weight_section(1, 2));
    payload[4] = 14;
    b.plan(b.wire(payload), "weights malformed: group 14", b.marker(first) + 2500.0, b.deadline(14, 0) - kOnTime);
    payload = encode_weight_section(b.weight_section(1, 3));
    payload.resize(payload.size() - 4);
    b.plan(b.wire(payload), "weights malformed: 516 bytes", b.marker(first) + 2500.0, b.deadline(14, 0) - kOnTime);
  }

  b.finish(last, folder);
}

void late_early_dup(CaseBuilder& b, const std::string& folder) {
  b.note("Window and ownership with WINDOW_DEPTH 5. A late piece of layer 6 mutes groups 0 and 1 of one");
  b.note("symbol. Two sections six symbols ahead of the next marker are dropped as early, and two exactly");
  b.note("five ahead are kept until their symbol. A whole layer arrives twice, cut at different PRBs, and");
  b.note("two sections overlap by six PRBs, each second copy with other values while its group still");
  b.note("waits for layer 7. A PRB resent after its group was issued counts as late. One weight section");
  b.note("arrives twice, and one for slot 4 finds its page still held by slot 0.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 9;
  const int64_t late_symbol = first + 2;
  const int64_t dup_symbol = first + 4;
  const int64_t overlap_symbol = first + 5;
  const int64_t reissue_symbol = first + 6;
  const int64_t ahead_symbol = first + 8;

  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    style.lead_ns = 40000.0;
    if (k == late_symbol) style.keep = [](int layer, int, int) { return layer != 6; };
    if (k == dup_symbol) style.keep = [](int layer, int, int) { return layer != 2 && layer != 7; };
    if (k == overlap_symbol) style.keep = [](int layer, int, int) { return layer != 4 && layer != 7; };
    if (k == ahead_symbol) style.keep = [](int layer, int, int) { return layer != 1; };
    b.symbol_traffic(k, style);
  }

  // Late piece
  b.plan_data(b.data_section(late_symbol, 6, 8, 48), b.deadline(late_symbol, 0) - kOnTime - 40000.0);
  {
    Planned& p = b.plan_data(b.data_section(late_symbol, 6, 0, 8), b.deadline(late_symbol, 1) + kLate);
    p.latest = kNever;
    p.settle_late = true;
  }

  // Early by one symbol, and the real layer 1 exactly at the window edge
  for (auto [start, count] : {std::pair{0, 28}, std::pair{28, 28}}) {
    Planned& p = b.plan_data(b.data_section(ahead_symbol, 0, start, count), b.marker(ahead_symbol - 7) + 3000.0);
    p.latest = b.marker(ahead_symbol - 6) - 6000.0;
  }
  for (auto [start, count] : {std::pair{30, 26}, std::pair{0, 30}}) {
    Planned& q = b.plan_data(b.data_section(ahead_symbol, 1, start, count), b.marker(ahead_symbol - 6) + 3000.0);
    q.latest = b.marker(ahead_symbol - 5) - 6000.0;
  }

  // Whole layer twice, cut differently, then layer 7. Halves go out side by side on two ports.
  {
    const DataSection low = b.data_section(dup_symbol, 2, 0, 28);
    const DataSection high = b.data_section(dup_symbol, 2, 28, 28);
    const DataSection copy_low = altered(b, b.data_section(dup_symbol, 2, 0, 30), 6);
    const DataSection copy_high = altered(b, b.data_section(dup_symbol, 2, 30, 26), 6);
    const DataSection seven_low = b.data_section(dup_symbol, 7, 0, 27);
    const DataSection seven_high = b.data_section(dup_symbol, 7, 27, 29);
    const double length = b.duration(b.data_wire(seven_high), 0) + 50.0;
    const double start = b.deadline(dup_symbol, 0) - kOnTime - 3 * length - 13000.0;
    b.plan_data(low, 0, {0}).pinned = start;
    b.plan_data(high, 0, {3}).pinned = start;
    b.plan_data(copy_high, 0, {1}).pinned = start + length + 5000.0;
    b.plan_data(copy_low, 0, {2}).pinned = start + length + 5000.0;
    b.plan_data(seven_low, 0, {0}).pinned = start + 2 * length + 11000.0;
    b.plan_data(seven_high, 0, {3}).pinned = start + 2 * length + 11000.0;
  }

  // Overlap of six PRBs, then layer 7
  {
    const DataSection a = b.data_section(overlap_symbol, 4, 0, 31);
    DataSection c = b.data_section(overlap_symbol, 4, 25, 31);
    for (int i = 0; i < 6; ++i) c.prbs[size_t(i)] = b.stimulus().other_prb(overlap_symbol, 4, 25 + i, 7);
    const DataSection seven_low = b.data_section(overlap_symbol, 7, 0, 22);
    const DataSection seven_high = b.data_section(overlap_symbol, 7, 22, 34);
    const double la = b.duration(b.data_wire(a), 3);
    const double lc = b.duration(b.data_wire(c), 0);
    const double l7 = b.duration(b.data_wire(seven_high), 1) + 50.0;
    const double start = b.deadline(overlap_symbol, 0) - kOnTime - la - lc - l7 - 12000.0;
    b.plan_data(a, 0, {3}).pinned = start;
    b.plan_data(c, 0, {0}).pinned = start + la + 5000.0;
    b.plan_data(seven_high, 0, {1}).pinned = start + la + lc + 11000.0;
    b.plan_data(seven_low, 0, {2}).pinned = start + la + lc + 11000.0;
  }

  // Resent after its group was issued
  {
    Planned& p = b.plan_data(altered(b, b.data_section(reissue_symbol, 1, 8, 4), 8),
                             b.deadline(reissue_symbol, 2) + kLate);
    p.latest = kNever;
    p.settle_late = true;
  }

  // Weights: slot 1 once, group 3 twice, slot 4 while slot 0 holds its page
  b.slot_weights(1, b.marker(first - 2) + 2500.0, 2000.0);
  {
    WeightSection again = b.weight_section(1, 3);
    again.weights = b.stimulus().weights(101, 3);
    b.plan(b.weight_wire(again), "weights slot 1 group 3 again", b.marker(14) + 3000.0, b.marker(16));
    b.plan(b.weight_wire(b.weight_section(4, 5)), "weights slot 4 group 5", b.marker(first) + 3000.0,
           b.marker(first + 1));
  }

  b.finish(last, folder);
}

void lost_port(CaseBuilder& b, const std::string& folder) {
  b.note("Port 1 is lost in the middle of a symbol and returns before the next slot. Its frame in flight");
  b.note("is cut short (an FCS error), the sections it would have sent meanwhile are lost, and the groups");
  b.note("that miss them are muted at their own deadlines while the link frame is already running. After");
  b.note("it returns, its sections are dropped as early until the slot boundary of the marker time, and");
  b.note("accepted from then on. Data travel in quarter-band sections on any port.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 9;
  const int64_t cut_symbol = first + 2;
  const int64_t boundary = 14;

  TrafficStyle style;
  style.fixed_pieces = kQuarters;
  for (int64_t k = first; k <= last; ++k) b.symbol_traffic(k, style);
  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0, {0, 2, 3});

  // Quiet port 1 before the cut and around the rejoin boundary
  const double cut_start = b.marker(cut_symbol) + 10000.0;
  b.reserve(1, cut_start - 7000.0, cut_start);
  b.reserve(1, b.marker(boundary) - 6500.0, b.marker(boundary) + 2500.0);
  const double up = b.marker(boundary - 1) + 5000.0;
  b.reserve(1, up, up + 10500.0);
  b.schedule();

  Planned* cut = nullptr;
  for (Planned& p : b.planned())
    if (p.port == 1 && p.start >= cut_start && (!cut || p.start < cut->start)) cut = &p;
  if (!cut || cut->start > cut_start + 1000.0) throw std::runtime_error("no frame on port 1 to cut");
  cut->wire.resize(cut->wire.size() / 2);
  cut->label += " cut short";
  const double down = cut->start + b.duration(cut->wire, 1) + 8.0;
  b.note("Port 1 goes down 8 ns after the cut frame ends, and comes back " +
         std::to_string(int(std::lround((b.marker(boundary) - up) / 1000.0))) + " us before the slot boundary.");
  b.outage(1, down, up);
  b.finish(last, folder);
}

void late_last_group(CaseBuilder& b, const std::string& folder) {
  b.note("Late sections for the last group, after the marker. In one symbol, layer 5 PRBs 52 to 55");
  b.note("arrive 5 us after the marker, well before the deadline of group 13, so the group is precoded");
  b.note("although the header has left. In a later symbol the same piece starts 2.5 us after the");
  b.note("deadline of group 13, which is muted in its group word and in the trailer.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 7;
  const int64_t in_time = first + 2;
  const int64_t too_late = first + 4;

  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k == in_time || k == too_late) style.keep = [](int layer, int, int) { return layer != 5; };
    b.symbol_traffic(k, style);
  }
  for (int64_t k : {in_time, too_late})
    b.plan_data(b.data_section(k, 5, 0, 52), b.deadline(k, 0) - kOnTime - 40000.0);

  b.plan_data(b.data_section(in_time, 5, 52, 4), 0, {3}).pinned = b.marker(in_time) + 5000.0;
  Planned& p = b.plan_data(b.data_section(too_late, 5, 52, 4), 0, {3});
  p.pinned = b.deadline(too_late, 13) + kLate;
  p.latest = kNever;

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void weights_late(CaseBuilder& b, const std::string& folder) {
  const int late_group = 6;
  b.note("Weights of slot 1, group 6 arrive 2.5 us after the deadline of symbol 3 of the slot. Symbols 0");
  b.note("to 3 mute group 6 and count WEIGHT_LATE, and symbols 4 to 13 precode it with the late weights.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t slot_start = 14;
  const int64_t last = slot_start + 13;
  for (int64_t k = first; k <= last; ++k) b.symbol_traffic(k, TrafficStyle{});

  b.slot_weights(1, b.traffic_start(), 1000.0, {0, 1, 2, 3}, {late_group});
  Planned& p = b.plan(b.weight_wire(b.weight_section(1, late_group)), "weights slot 1 group 6 late", 0,
                      b.deadline(slot_start + 4, late_group) - kOnTime, {0});
  p.pinned = b.deadline(slot_start + 3, late_group) + kLate;
  b.finish(last, folder);
}

void late_group0(CaseBuilder& b, const std::string& folder) {
  b.note("The largest section of layer 5 (PRBs 0 to 52) ends 0.35 us after the deadline of group 0, so only");
  b.note("group 0 is late: its four PRBs are dropped and counted and group 0 is muted, while PRBs 4 to 52");
  b.note("are written and groups 1 to 13 are precoded. PRBs 53 to 55 come earlier on another port. Group");
  b.note("deadlines are 1.83 us apart, so this case needs the window check to start on the section within");
  b.note("0.35 us of its end and to finish PRB 7 within 1.15 us, with the other ports quiet meanwhile. The");
  b.note("general margins cannot hold here.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 6;
  const int64_t target = first + 2;
  const int port = 2;

  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k == target) style.keep = [](int layer, int, int) { return layer != 5; };
    b.symbol_traffic(k, style);
  }

  const DataSection full = b.data_section(target, 5, 0, kMaxSectionPrbs);
  b.plan_data(b.data_section(target, 5, kMaxSectionPrbs, b.nprb() - kMaxSectionPrbs),
              b.deadline(target, 0) - kOnTime - 40000.0, {0, 1, 3});
  const double length = b.duration(b.data_wire(full), port);
  const double end = b.deadline(target, 0) + 350.0;
  Planned& p = b.plan_data(full, 0, {port});
  p.pinned = std::ceil(end - length);
  p.latest = kNever;
  p.tight = true;
  for (int other = 0; other < kPorts; ++other)
    if (other != port) b.reserve(other, end - 4500.0, end + 2000.0);

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void split_ports(CaseBuilder& b, const std::string& folder) {
  b.note("The two sections of one layer and symbol on different ports, in either order. Layer 3 is cut at");
  b.note("PRB 28, a group boundary. In the first symbol PRBs 28 to 55 arrive on port 2 before PRBs 0 to 27");
  b.note("on port 1, in the second the other way round, and in the third both start together. In the");
  b.note("fourth symbol PRBs 0 to 27 come on port 0 after the deadline of group 6, so groups 0 to 6 are");
  b.note("muted and groups 7 to 13 are precoded. In the fifth PRBs 28 to 55 come on port 3 after the");
  b.note("deadline of group 13, so only groups 7 to 13 are muted. The other layers travel as usual.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 6;
  const int layer = 3;
  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k <= first + 4) style.keep = [](int l, int, int) { return l != layer; };
    b.symbol_traffic(k, style);
  }

  const double length = b.duration(b.data_wire(b.data_section(first, layer, 0, 28)), 0) + 50.0;
  auto start_of = [&](int64_t k) { return std::floor(b.deadline(k, 0) - kOnTime - 2 * length - 4000.0); };

  // High half first, low half first, both together
  const int64_t k0 = first;
  const int64_t k1 = first + 1;
  const int64_t k2 = first + 2;
  b.plan_data(b.data_section(k0, layer, 28, 28), 0, {2}).pinned = start_of(k0);
  b.plan_data(b.data_section(k0, layer, 0, 28), 0, {1}).pinned = start_of(k0) + length + 1500.0;
  b.plan_data(b.data_section(k1, layer, 0, 28), 0, {1}).pinned = start_of(k1);
  b.plan_data(b.data_section(k1, layer, 28, 28), 0, {2}).pinned = start_of(k1) + length + 1500.0;
  b.plan_data(b.data_section(k2, layer, 0, 28), 0, {1}).pinned = start_of(k2) + length;
  b.plan_data(b.data_section(k2, layer, 28, 28), 0, {2}).pinned = start_of(k2) + length;

  // One half late
  const int64_t k3 = first + 3;
  const int64_t k4 = first + 4;
  b.plan_data(b.data_section(k3, layer, 28, 28), 0, {3}).pinned = start_of(k3);
  plan_late(b, b.data_section(k3, layer, 0, 28), 0);
  b.plan_data(b.data_section(k4, layer, 0, 28), 0, {1}).pinned = start_of(k4);
  plan_late(b, b.data_section(k4, layer, 28, 28), 3);

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void split_points(CaseBuilder& b, const std::string& folder) {
  b.note("Cuts at group boundaries and inside groups. In the first symbol every layer is cut at PRB 28, a");
  b.note("group boundary, and in the second at PRB 30, so group 7 of every layer is put together from two");
  b.note("sections on different ports. In the third symbol layer l is cut at PRB 3 + 7l, which gives the");
  b.note("largest section (PRBs 3 to 55, 53 PRBs in 1,510 bytes), four cuts inside a group and two on a");
  b.note("boundary. The fourth symbol has three sections per layer, cut at PRBs 5 + 2l and 29 + 3l. In");
  b.note("the fifth, layer 2 is cut at PRB 38 inside group 9, and PRBs 0 to 37 come after the deadline of");
  b.note("group 9. Groups 0 to 9 are muted, group 9 although PRBs 38 and 39 were in time, and groups 10");
  b.note("to 13 are precoded.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 5;
  const double lead = 40000.0;
  auto window = [&](int64_t k) { return b.deadline(k, 0) - kOnTime - lead; };

  // Fixed cuts, one port per piece
  auto cut = [&](int64_t k, int layer, const std::vector<int>& cuts, int port) {
    std::vector<int> edges{0};
    edges.insert(edges.end(), cuts.begin(), cuts.end());
    edges.push_back(b.nprb());
    for (size_t i = 0; i + 1 < edges.size(); ++i)
      b.plan_data(b.data_section(k, layer, edges[i], edges[i + 1] - edges[i]), window(k),
                  {(port + int(i)) % kPorts});
  };
  for (int layer = 0; layer < kLayers; ++layer) {
    cut(first, layer, {28}, layer);
    cut(first + 1, layer, {30}, layer + 2);
    cut(first + 2, layer, {3 + 7 * layer}, layer + 1);
    cut(first + 3, layer, {5 + 2 * layer, 29 + 3 * layer}, layer + 3);
  }

  // Late piece cut inside group 9
  const int64_t late_symbol = first + 4;
  TrafficStyle style;
  style.keep = [](int layer, int, int) { return layer != 2; };
  b.symbol_traffic(late_symbol, style);
  b.plan_data(b.data_section(late_symbol, 2, 38, 18), window(late_symbol), {1});
  plan_late(b, b.data_section(late_symbol, 2, 0, 38), 2);
  b.symbol_traffic(last, TrafficStyle{});

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void group13(CaseBuilder& b, const std::string& folder) {
  b.note("Group 13 (PRBs 52 to 55), the group that the 56-PRB carrier adds. In the first symbol every");
  b.note("layer sends PRBs 0 to 51 early and PRBs 52 to 55 as a section of its own (start plus count 56)");
  b.note("5 us after the marker, two on each port, and group 13 is precoded although the header has left.");
  b.note("In the second symbol layer 2, PRBs 52 to 55 start 2.5 us after the deadline of group 13, which");
  b.note("alone is muted. The weights of slot 1, group 13 start 2.5 us after the deadline of group 13 in");
  b.note("symbol 2 of the slot. Symbols 0 to 2 of slot 1 mute group 13 and count WEIGHT_LATE, and symbol");
  b.note("3 precodes it with the late weights.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t slot_start = 14;
  const int64_t last = slot_start + 3;
  if (first >= slot_start) throw std::runtime_error("data must start in slot 0");

  const int64_t after_marker = first;
  const int64_t late_symbol = first + 1;
  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k == after_marker) style.fixed_pieces = {{0, 29}, {29, 23}};
    if (k == late_symbol) style.keep = [](int layer, int, int) { return layer != 2; };
    b.symbol_traffic(k, style);
  }

  // Group 13 of every layer after the marker
  for (int layer = 0; layer < kLayers; ++layer) {
    const DataSection s = b.data_section(after_marker, layer, 52, 4);
    const double length = b.duration(b.data_wire(s), layer % kPorts);
    b.plan_data(s, 0, {layer % kPorts}).pinned = b.marker(after_marker) + 5000.0 + (layer / kPorts) * (length + 500.0);
  }

  b.plan_data(b.data_section(late_symbol, 2, 0, 52), b.deadline(late_symbol, 0) - kOnTime - 40000.0);
  plan_late(b, b.data_section(late_symbol, 2, 52, 4), 3);

  const int group = group_count(b.nprb()) - 1;
  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0, {0, 1, 2, 3}, {group});
  Planned& p = b.plan(b.weight_wire(b.weight_section(1, group)), "weights slot 1 group 13 late", 0,
                      b.deadline(slot_start + 3, group) - kOnTime, {1});
  p.pinned = b.deadline(slot_start + 2, group) + kLate;
  b.finish(last, folder);
}

void beyond_carrier(CaseBuilder& b, const std::string& folder) {
  b.note("Sections that reach beyond the 56-PRB carrier. Before the real sections of the first data symbol");
  b.note("come five malformed data sections with other values: start 4 and count 53 (start plus count 57,");
  b.note("in a frame of 1,510 bytes), start 55 and count 2, start 50 and count 7, start 56, and a count of");
  b.note("54 over 53 PRBs of data. A weight section for group 14 is malformed as well. Each is dropped");
  b.note("whole and counted as MALFORMED on its port, so the real sections that follow are written and");
  b.note("nothing is muted. In the second symbol every layer sends PRBs 3 to 55 in one section (start plus");
  b.note("count 56, the largest section) and PRBs 0 to 2 in another.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 4;
  const int64_t largest = first + 1;
  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k == largest) style.fixed_pieces = {{3, 53}, {0, 3}};
    b.symbol_traffic(k, style);
  }

  struct Variant {
    const char* name;
    int layer;
    int start;
    int count;
    int header_start;
    int header_count;
  };
  const Variant variants[] = {
      {"start 4 count 53", 1, 3, 53, 4, 53}, {"start 55 count 2", 3, 54, 2, 55, 2},
      {"start 50 count 7", 5, 49, 7, 50, 7}, {"start 56", 7, 55, 1, 56, 1},
      {"count 54 over 53 PRBs", 0, 0, 53, 0, 54},
  };
  const double early = b.deadline(first, 0) - kOnTime - 60000.0;
  int variant_index = 0;
  for (const Variant& v : variants) {
    DataSection s = altered(b, b.data_section(first, v.layer, v.start, v.count), variant_index);
    std::vector<uint8_t> payload = encode_data_section(s);
    payload[5] = uint8_t(v.header_start);
    payload[6] = uint8_t(v.header_count);
    b.plan(b.wire(payload), "k" + std::to_string(first) + " malformed: " + v.name, early,
           b.deadline(first, 0) - kOnTime - 20000.0, {variant_index % kPorts});
    ++variant_index;
  }
  {
    auto payload = encode_weight_section(b.weight_section(1, 5));
    payload[4] = 14;
    b.plan(b.wire(payload), "weights malformed: group 14", early, b.deadline(first, 0) - kOnTime - 20000.0, {1});
  }

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void oversize_frames(CaseBuilder& b, const std::string& folder) {
  b.note("Frames longer than 1,518 bytes are dropped by the MAC and counted as FCS_ERRORS. In the first");
  b.note("data symbol a full-band section of layer 4 (56 PRBs, 1,594 bytes) with other values arrives on");
  b.note("port 1 before the real sections, which are written as if it had never come. In the second,");
  b.note("PRBs 0 to 53 of layer 6 arrive in a 54-PRB section (1,538 bytes) on port 2 and PRBs 0 to 19, 28");
  b.note("to 53 and 54 to 55 in ordinary sections, so PRBs 20 to 27 exist only in the dropped frame and");
  b.note("groups 5 and 6 are muted. In the third, an IPv4 frame of 1,519 bytes on port 3 is an FCS error");
  b.note("and one of 1,518 bytes on port 0 is counted as OTHER_TYPE.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 4;
  const int64_t full_band = first;
  const int64_t only_copy = first + 1;
  const int64_t other = first + 2;
  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style;
    if (k == only_copy) style.keep = [](int layer, int, int) { return layer != 6; };
    b.symbol_traffic(k, style);
  }

  const double early = b.deadline(full_band, 0) - kOnTime - 60000.0;
  b.plan(b.data_wire(altered(b, b.data_section(full_band, 4, 0, b.nprb()), 1)),
         "k" + std::to_string(full_band) + " L4 P0-55 in 1,594 bytes", early,
         b.deadline(full_band, 0) - kOnTime - 20000.0, {1});

  const double window = b.deadline(only_copy, 0) - kOnTime - 40000.0;
  b.plan(b.data_wire(b.data_section(only_copy, 6, 0, 54)), "k" + std::to_string(only_copy) + " L6 P0-53 in 1,538 bytes",
         window, b.deadline(only_copy, 5) - kOnTime, {2});
  b.plan_data(b.data_section(only_copy, 6, 0, 20), window);
  b.plan_data(b.data_section(only_copy, 6, 28, 26), window);
  b.plan_data(b.data_section(only_copy, 6, 54, 2), window);

  for (auto [bytes, port] : {std::pair{1519, 3}, std::pair{1518, 0}}) {
    std::vector<uint8_t> ip(size_t(bytes - kFrameOverheadBytes));
    for (auto& byte : ip) byte = uint8_t(b.rng().below(256));
    ip[0] = 0x45;
    b.plan(b.wire(ip, 0x0800), "k" + std::to_string(other) + " IPv4 of 1," + std::to_string(bytes % 1000) + " bytes",
           b.deadline(other, 0) - kOnTime - 40000.0, b.deadline(other, 0) - kOnTime, {port});
  }

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

void long_full_rate(CaseBuilder& b, const std::string& folder) {
  b.note("Three whole slots of full-rate traffic at 56 PRBs, 8 layers and 16 antennas, for the full-length");
  b.note("run. Every layer of every symbol travels in exactly two sections of at most 53 PRBs, the port load");
  b.note("that the specification derives, cut at a group boundary or inside a group and shuffled across the");
  b.note("four ports. The weights of the next slot arrive one group per symbol period, so data and weights");
  b.note("load the ports at the specified rate from the first data symbol to the last. The last slot's");
  b.note("weights reuse the page of slot 0.");

  const int64_t first = b.data_start();
  if (first % kSymbolsPerSlot != 0) throw std::runtime_error("data must start at a slot boundary");
  const int64_t slot = first / kSymbolsPerSlot;
  const int64_t last = first + 3 * kSymbolsPerSlot - 1;

  b.startup_weights({slot - 1, slot});
  TrafficStyle style;
  style.max_pieces = 2;
  for (int64_t k = first; k <= last; ++k) b.symbol_traffic(k, style);

  // Next slot's weights, one group per symbol period
  for (int64_t s = slot + 1; s <= slot + 3; ++s) {
    const int64_t k = (s - 1) * kSymbolsPerSlot - 1;
    b.slot_weights(s, b.marker(k), b.marker(k + 1) - b.marker(k));
  }
  b.check_status_at_end();
  b.finish(last, folder);
}

void long_carrier_38(CaseBuilder& b, const std::string& folder) {
  b.note("Three whole slots of full-rate traffic at 38 PRBs (10 groups, 2 PRBs in the last), set through");
  b.note("CARRIER_PRBS during configuration, for the full-length run at a narrower carrier. A layer of 38");
  b.note("PRBs fits one frame, so every layer of every symbol travels whole in one section, the port load");
  b.note("that the specification derives, and the sections are shuffled across the four ports. The weights");
  b.note("of the next slot arrive one group per symbol period, and the last slot's weights reuse the page");
  b.note("of slot 0. The link frames carry 2,256 words, with zero words at PRBs 38 and 39 of group 9.");

  const int64_t first = b.data_start();
  if (first % kSymbolsPerSlot != 0) throw std::runtime_error("data must start at a slot boundary");
  const int64_t slot = first / kSymbolsPerSlot;
  const int64_t last = first + 3 * kSymbolsPerSlot - 1;

  b.startup_weights({slot - 1, slot});
  TrafficStyle style;
  style.whole_percent = 100;
  for (int64_t k = first; k <= last; ++k) b.symbol_traffic(k, style);

  // Next slot's weights, one group per symbol period
  for (int64_t s = slot + 1; s <= slot + 3; ++s) {
    const int64_t k = (s - 1) * kSymbolsPerSlot - 1;
    b.slot_weights(s, b.marker(k), b.marker(k + 1) - b.marker(k));
  }
  b.check_status_at_end();
  b.finish(last, folder);
}

void catch_up(CaseBuilder& b, const std::string& folder) {
  b.note("Catch-up after bursts of late sections. In each of three consecutive symbols every layer arrives");
  b.note("in two halves of 28 PRBs, layers l and l + 4 on port l, four sections back to back. The last");
  b.note("section on every port is the lower half of layer l + 4, which holds group 0, and all four end");
  b.note("together at the latest arrival that the specification allows, one byte time early at most.");
  b.note("All 14 groups then wait for group 0, which is issued just before its deadline, and the array");
  b.note("computes them back to back while the link is already sending. Every group is precoded and none");
  b.note("is muted. The symbols before and after carry ordinary traffic, so the array also runs ahead of");
  b.note("the links into full framer buffers.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 5;
  const int64_t burst_first = first + 1;
  const int64_t burst_last = first + 3;

  for (int64_t k = first; k <= last; ++k)
    if (k < burst_first || k > burst_last) b.symbol_traffic(k, TrafficStyle{});

  // The testbench starts a frame on the next byte boundary, so the burst ends one byte time early.
  const int half = b.nprb() / 2;
  for (int64_t k = burst_first; k <= burst_last; ++k) {
    const double end = latest_burst_end_ns(b.timebase(), k) - kReceiveClockNs;
    for (int port = 0; port < kPorts; ++port) {
      const DataSection sections[4] = {b.data_section(k, port, half, b.nprb() - half),
                                       b.data_section(k, port + 4, half, b.nprb() - half),
                                       b.data_section(k, port, 0, half), b.data_section(k, port + 4, 0, half)};
      double next_end = end;
      for (int i = 3; i >= 0; --i) {
        Planned& p = b.plan_data(sections[i], 0, {port});
        p.pinned = std::floor(next_end - b.duration(b.data_wire(sections[i]), port));
        if (i == 3) {
          p.latest = kNever;
          p.burst = true;
        }
        next_end = p.pinned - 400.0;
      }
    }
  }

  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

std::string prbs(int first, int last) {
  return first == last ? "PRB " + std::to_string(first)
                       : "PRBs " + std::to_string(first) + " to " + std::to_string(last);
}

std::string counted(int n, const char* one, const char* many) {
  return std::to_string(n) + " " + (n == 1 ? one : many);
}

std::string thousands(int n) {
  if (n < 1000) return std::to_string(n);
  const std::string low = std::to_string(n % 1000);
  return std::to_string(n / 1000) + "," + std::string(3 - low.size(), '0') + low;
}

// Notes built from figures, wrapped like the written ones
void paragraph(CaseBuilder& b, const std::string& text) {
  std::istringstream words(text);
  std::string word, line;
  while (words >> word) {
    if (!line.empty() && line.size() + 1 + word.size() > 100) {
      b.note(line);
      line.clear();
    }
    line += (line.empty() ? "" : " ") + word;
  }
  if (!line.empty()) b.note(line);
}

// Sections with other values that reach beyond the carrier of n PRBs: start + count of n + 1, a
// start of n and, where it fits one frame, a whole layer and one PRB more. A weight section for
// group G follows.
void beyond(CaseBuilder& b, int64_t k, double earliest, double latest) {
  const int n = b.nprb();
  std::vector<std::pair<int, int>> pieces = {{n - 1, 2}, {n, 1}};
  if (n > 1 && n < kMaxSectionPrbs) pieces.push_back({0, n + 1});
  int variant = 0;
  for (auto [start, count] : pieces) {
    const DataSection s = altered(b, b.data_section(k, (2 * variant + 1) % kLayers, start, count), variant);
    b.plan(b.wire(encode_data_section(s)),
           "k" + std::to_string(k) + " malformed: start " + std::to_string(start) + " count " + std::to_string(count),
           earliest, latest, {variant % kPorts});
    ++variant;
  }
  auto payload = encode_weight_section(b.weight_section(Timebase::slot_index(k) + 1, 0));
  payload[4] = uint8_t(group_count(n));
  b.plan(b.wire(payload), "weights malformed: group " + std::to_string(group_count(n)), earliest, latest,
         {variant % kPorts});
}

// Whole layers where a layer fits one frame, else two or three sections
TrafficStyle carrier_style(int n) {
  TrafficStyle style;
  style.whole_percent = n < 3 ? 100 : n > kMaxSectionPrbs ? 0 : 40;
  style.max_pieces = std::min(3, n);
  return style;
}

void run_time_carrier(CaseBuilder& b, const std::string& folder) {
  const int n = b.nprb();
  const int groups = group_count(n);
  const int last_group = groups - 1;
  const int head = std::min(4, n);
  const int tail = 4 * last_group;
  std::string text = "Traffic at a carrier of " + counted(n, "PRB", "PRBs") + " set through CARRIER_PRBS during " +
                     "configuration, ";
  text += groups == 1 ? "which is a single group. "
                      : std::to_string(groups) + " groups with " + counted(last_group_prbs(n), "PRB", "PRBs") +
                            " in the last. ";
  text += n < 3 ? "Every layer comes whole in one section, because it cannot be cut at all or only into single PRBs. "
                : "A layer comes whole in one section or in two or three sections, and the sections are shuffled "
                  "across the four ports. ";
  text += "In the first data symbol sections that reach beyond the carrier (start plus count above " +
          std::to_string(n) + ", a start of " + std::to_string(n) + ") and a weight section for group " +
          std::to_string(groups) + " carry other values and are counted as MALFORMED. In the third, layer 5, " +
          prbs(0, head - 1) + (head == 1 ? " starts" : " start") + " 2.5 us after the deadline of group 0, which " +
          "alone is muted. In the fifth, layer 2, " + prbs(tail, n - 1) + (n - tail == 1 ? " comes" : " come") +
          " after the deadline of group " + std::to_string(last_group) + ", which alone is muted. ";
  if (n > 1) text += "In the sixth, the halves of layer 6 arrive on ports 1 and 2, the higher PRBs first. ";
  text += "The link frames carry " + thousands(link_frame_words(n)) + " words, with " + std::to_string(n % 4) +
          " in bits 5 to 4 of header word 3";
  text += n % 4 ? " and zero words at the PRB positions of the last group beyond the carrier." : ".";
  paragraph(b, text);

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t last = first + 7;
  const int64_t malformed = first;
  const int64_t late_first = first + 2;
  const int64_t late_last = first + 4;
  const int64_t reversed = first + 5;

  for (int64_t k = first; k <= last; ++k) {
    TrafficStyle style = carrier_style(n);
    if (k == late_first) style.keep = [](int layer, int, int) { return layer != 5; };
    if (k == late_last) style.keep = [](int layer, int, int) { return layer != 2; };
    if (k == reversed && n > 1) style.keep = [](int layer, int, int) { return layer != 6; };
    b.symbol_traffic(k, style);
  }

  // Late first group, then late last group
  const double lead = 40000.0;
  if (n > head) b.plan_data(b.data_section(late_first, 5, head, n - head), b.deadline(late_first, 0) - kOnTime - lead);
  plan_late(b, b.data_section(late_first, 5, 0, head), 1);
  if (tail > 0) b.plan_data(b.data_section(late_last, 2, 0, tail), b.deadline(late_last, 0) - kOnTime - lead);
  plan_late(b, b.data_section(late_last, 2, tail, n - tail), 3);

  // Higher half first on another port
  if (n > 1) {
    const int cut = n / 2;
    const DataSection high = b.data_section(reversed, 6, cut, n - cut);
    const DataSection low = b.data_section(reversed, 6, 0, cut);
    const double length = b.duration(b.data_wire(high), 1) + 50.0;
    const double start = std::floor(b.deadline(reversed, 0) - kOnTime - 2 * length - 4000.0);
    b.plan_data(high, 0, {1}).pinned = start;
    b.plan_data(low, 0, {2}).pinned = start + length + 1500.0;
  }

  beyond(b, malformed, b.deadline(malformed, 0) - kOnTime - 60000.0, b.deadline(malformed, 0) - kOnTime - 20000.0);
  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);
  b.finish(last, folder);
}

struct ChangeTraffic {
  ChangePlan plan;
  int64_t first_new = 0;
};

// Traffic at the old carrier up to the change after symbol k + 1, then the change by the host
// procedure. Four layers of symbol k + 2 are in flight: two are written and then cleared by the
// change, and two come after acceptance has closed and are dropped.
ChangeTraffic change_in_traffic(CaseBuilder& b, int64_t k, int nprb, ChangeCounters counters, int new_data_offset) {
  const int old_nprb = b.nprb();
  for (int64_t s = b.data_start(); s <= k + 1; ++s) {
    TrafficStyle style = carrier_style(old_nprb);
    if (s == k + 1) style.lead_ns = 65000.0;
    b.symbol_traffic(s, style);
  }

  const size_t before = b.planned().size();
  TrafficStyle flight = carrier_style(old_nprb);
  flight.keep = [](int layer, int, int) { return layer < 4; };
  b.symbol_traffic(k + 2, flight);
  for (size_t i = before; i < b.planned().size(); ++i) {
    Planned& p = b.planned()[i];
    const bool written = p.layer < 2;
    p.earliest = written ? b.gap_write(k) - 45000.0 : b.gap_write(k) + 14000.0;
    p.latest = written ? b.gap_write(k) - 1000.0 : b.gap_write(k + 2) - 1500.0;
  }

  ChangeTraffic t;
  t.plan = b.change_carrier(k, nprb, counters);
  t.first_new = k + new_data_offset;
  const ChangePlan& plan = t.plan;
  std::string text = "Acceptance closes in the gap after symbol " + std::to_string(k) + " and the links stop after " +
                     "symbol " + std::to_string(plan.last_old) + ", the last sent at " +
                     counted(old_nprb, "PRB", "PRBs") + ". Layers 0 and 1 of symbol " + std::to_string(k + 2) +
                     " are written before that and cleared by the change, and layers 2 and 3 come after it and are " +
                     "dropped. CARRIER_PRBS is written after symbol " + std::to_string(plan.carrier_symbol) +
                     ", the links are enabled after symbol " + std::to_string(plan.links_on_symbol) +
                     " and acceptance opens after symbol " + std::to_string(plan.open_symbol) + ". Frames from symbol " +
                     std::to_string(plan.links_on_symbol + 2) + " on are compared at " +
                     counted(nprb, "PRB", "PRBs") + ".";
  paragraph(b, text);
  return t;
}

void carrier_change(CaseBuilder& b, const std::string& folder, int to) {
  b.startup_weights({0});
  const int64_t k = b.data_start() + 1;
  const ChangeTraffic change = change_in_traffic(b, k, to, ChangeCounters::Restart, 9);
  const int64_t first_new = change.first_new;
  const int64_t last = first_new + 3;
  const int n = b.nprb();
  const int groups = group_count(n);

  // One piece of the first new symbol comes only while acceptance is still closed
  const int dropped_group = groups > 1 ? 1 : 0;
  const int dropped_start = 4 * dropped_group;
  const int dropped_count = std::min(4, n - dropped_start);
  const int dropped_end = dropped_start + dropped_count;
  Planned& lost = b.plan_data(b.data_section(first_new, 4, dropped_start, dropped_count), 0, {2});
  lost.pinned = b.marker(change.plan.open_symbol) + 3000.0;
  lost.latest = kNever;

  for (int64_t s = first_new; s <= last; ++s) {
    TrafficStyle style = carrier_style(n);
    if (s == first_new) style.keep = [](int layer, int, int) { return layer != 4; };
    b.symbol_traffic(s, style);
  }
  if (dropped_start > 0) b.plan_data(b.data_section(first_new, 4, 0, dropped_start), change.plan.traffic_ns);
  if (dropped_end < n) b.plan_data(b.data_section(first_new, 4, dropped_end, n - dropped_end), change.plan.traffic_ns);
  beyond(b, first_new + 1, change.plan.traffic_ns, b.deadline(first_new + 1, 0) - kOnTime);

  // The weights come before the counters are cleared, in time for every counted symbol
  const int64_t counted_from = change.plan.open_symbol + 3;
  const int64_t slot = Timebase::slot_index(counted_from);
  b.slot_weights(slot, change.plan.open_ns, 1000.0, {0, 1, 2, 3}, {}, counted_from);
  if (Timebase::slot_index(last) > slot) b.slot_weights(slot + 1, b.marker(first_new - 2), 2000.0);

  paragraph(b, "Layer 4, " + prbs(dropped_start, dropped_end - 1) + " of symbol " + std::to_string(first_new) +
                   " come after the change while acceptance is still closed and are not sent again, so group " +
                   std::to_string(dropped_group) + " of that symbol is muted. Sections beyond the new carrier in " +
                   "symbol " + std::to_string(first_new + 1) + " are counted as MALFORMED. Both counter clears follow " +
                   "the change, so the counters cover the new carrier only.");
  b.finish(last, folder);
}

void change_56_53(CaseBuilder& b, const std::string& folder) {
  b.note("Buffer tags after a change from 56 to 53 PRBs. Sixteen symbols of full traffic at 56 PRBs write");
  b.note("PRBs 53 to 55 into every buffer slot before the change. For the next 512 symbols only group 13");
  b.note("is sent, all eight layers of PRB 52 and the group's weights every slot, and groups 0 to 12 are");
  b.note("muted. PRBs 53 to 55 must be zero words in every frame, above all 256 symbols after each 56-PRB");
  b.note("symbol, where the buffer tags of PRBs 53 to 55 match again. Those 16 frames are compared word for");
  b.note("word, as are a few on either side of the change. A SNAPSHOT after the links stop takes the");
  b.note("counters of the 56-PRB traffic, and they are read at the end.");

  b.startup_weights({0});
  const int64_t first = b.data_start();
  const int64_t k = first + 14;
  const ChangeTraffic change = change_in_traffic(b, k, 53, ChangeCounters::SnapshotBefore, 7);
  b.slot_weights(1, b.marker(first) + 2500.0, 2000.0);

  const int64_t first_new = change.first_new;
  const int64_t last = first_new + 511;
  const int group = 13;
  for (int64_t s = first_new; s <= last; ++s)
    for (int layer = 0; layer < kLayers; ++layer) {
      Planned& p = b.plan_data(b.data_section(s, layer, 52, 1), b.deadline(s, group) - kOnTime - 25000.0,
                               {layer % kPorts});
      p.earliest = std::max(p.earliest, change.plan.open_ns);
    }
  for (int64_t slot = Timebase::slot_index(first_new); slot <= Timebase::slot_index(last); ++slot) {
    const int64_t needed = std::max(slot * kSymbolsPerSlot, first_new);
    const double earliest = std::max(change.plan.open_ns, b.marker(slot * kSymbolsPerSlot - 3));
    b.plan(b.weight_wire(b.weight_section(slot, group)), "weights slot " + std::to_string(slot) + " group 13",
           earliest, b.deadline(needed, group) - kOnTime, {int(slot % kPorts)});
  }

  b.list_frames(change.plan.close_symbol, change.plan.last_old);
  b.list_frames(change.plan.links_on_symbol + 2, first_new + 1);
  b.list_frames(first + 256, first + 256 + 15);
  b.finish(last, folder);
}

}  // namespace

const std::vector<Scenario>& scenarios() {
  static const std::vector<Scenario> list = {
      {"full_rate", {6, 15, 14, 0, 4}, full_rate},
      {"stalls", {6, 14, 14, 0, 4}, stalls},
      {"errors", {6, 15, 14, 0, 4}, errors},
      {"late_early_dup", {6, 15, 5, 0, 4}, late_early_dup},
      {"lost_port", {6, 15, 14, 6, 4}, lost_port},
      {"late_last_group", {6, 15, 14, -8, 4}, late_last_group},
      {"weights_late", {9, 15, 14, 0, 4}, weights_late},
      {"late_group0", {6, 15, 14, 0, 4}, late_group0},
      {"long_full_rate", {10, 15, 14, 0, 4, 4u << 20}, long_full_rate},
      {"long_carrier_38", {10, 15, 14, 0, 4, 4u << 20, 38}, long_carrier_38},
      {"split_ports", {6, 15, 14, 0, 4}, split_ports},
      {"split_points", {6, 15, 14, 0, 4}, split_points},
      {"group13", {6, 15, 14, 0, 4}, group13},
      {"beyond_carrier", {6, 15, 14, 0, 4}, beyond_carrier},
      {"oversize_frames", {6, 15, 14, 0, 4}, oversize_frames},
      {"catch_up", {6, 15, 14, 0, 4}, catch_up},
      {"carrier_11", {6, 15, 14, 0, 4, 3u << 20, 11}, run_time_carrier},
      {"carrier_24", {6, 15, 14, 0, 4, 3u << 20, 24}, run_time_carrier},
      {"carrier_38", {6, 15, 14, 0, 4, 3u << 20, 38}, run_time_carrier},
      {"carrier_51", {6, 15, 14, 0, 4, 3u << 20, 51}, run_time_carrier},
      {"carrier_1", {6, 15, 14, 0, 4, 3u << 20, 1}, run_time_carrier},
      {"carrier_53", {6, 15, 14, 0, 4, 3u << 20, 53}, run_time_carrier},
      {"change_56_24", {5, 15, 14, 0, 4}, [](CaseBuilder& b, const std::string& f) { carrier_change(b, f, 24); }},
      {"change_24_56", {5, 15, 14, 0, 4, 3u << 20, 24}, [](CaseBuilder& b, const std::string& f) { carrier_change(b, f, 56); }},
      {"change_56_1", {5, 15, 14, 0, 4}, [](CaseBuilder& b, const std::string& f) { carrier_change(b, f, 1); }},
      {"change_56_53", {5, 15, 14, 0, 4}, change_56_53},
  };
  return list;
}

}  // namespace dlrp
