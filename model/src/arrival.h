#pragma once

#include <cstdint>

#include "timebase.h"

namespace dlrp {

// RECEIVE PATH OF A FOUR-PORT BURST
// The last sections of all four ports end together, one layer each, and each starts with group 0.
constexpr double kReceiveClockNs = 8.0;
constexpr double kBufferClockNs = 1e3 / 92.16;
constexpr int kCommitReceiveClocks = 4;    // last byte at the pins to the frame's commit
constexpr int kFirstPrbClocks = 37;        // commit to the lane's first header write
constexpr int kLaneRotationClocks = 3;     // last of the four lanes behind the first
constexpr int kBurstPrbClocks = 8;         // per PRB and lane, two claim-table operations each
constexpr int kCompletionClocks = 11;      // header write to the group's ready bit
constexpr int kIssueClocks = 9;            // ready bit to issue, a release hold included

// Time from the end of the burst to PRB `index` of every last section being complete
double burst_prb_ready_ns(int index);

// Time from the end of the burst to group 0 being issued
double burst_ready_ns();

// Latest end of a burst for symbol k whose every group must still be precoded
double latest_burst_end_ns(const Timebase& tb, int64_t k);

// ARRAY CATCH-UP
constexpr int kShortSymbolWords = kTicksSymbol * kWordsPerTick;   // 4,384
constexpr int kJobToLastEntryWords = 240;

// The framer decides on a group about 5 word clocks before its group word reaches the pins, and
// the last entry must reach its read side 5 word clocks before that on either sclk_r phase.
constexpr int kFramerLeadWords = 10;

// Group spacing that still offers a third more than the steady rate in the shortest symbol
int steady_spacing_bar(int groups);

// Slack of group j of a burst from its last framer entry to its send time, in word clocks,
// when group 0 is issued delta word clocks before its deadline. It must be kFramerLeadWords
// or more.
double burst_slack_words(int group, int spacing, double delta);

// Largest group spacing at which the last group of a burst still reaches the framers in time
int burst_spacing_bound(int groups, double delta);

}  // namespace dlrp
