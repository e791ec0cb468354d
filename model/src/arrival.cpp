#include "arrival.h"

#include <cmath>

#include "link.h"

namespace dlrp {

double burst_prb_ready_ns(int index) {
  const int clocks =
      kFirstPrbClocks + kLaneRotationClocks + index * kBurstPrbClocks + kCompletionClocks + kIssueClocks;
  return kCommitReceiveClocks * kReceiveClockNs + clocks * kBufferClockNs;
}

double burst_ready_ns() { return burst_prb_ready_ns(kGroupPrbs - 1); }

double latest_burst_end_ns(const Timebase& tb, int64_t k) { return tb.deadline_ns(k, 0) - burst_ready_ns(); }

int steady_spacing_bar(int groups) { return kShortSymbolWords * 3 / 4 / groups; }

double burst_slack_words(int group, int spacing, double delta) {
  const double lead = kGroupLeadWords - kJobToLastEntryWords;
  return delta + lead + double(kGroupWords - spacing) * group;
}

int burst_spacing_bound(int groups, double delta) {
  const double lead = kGroupLeadWords - kJobToLastEntryWords - kFramerLeadWords;
  return int(std::floor(kGroupWords + (delta + lead) / (groups - 1)));
}

}  // namespace dlrp
