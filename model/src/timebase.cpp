#include "timebase.h"

#include "link.h"

namespace dlrp {

int64_t Timebase::symbol_start_tick(int64_t k) {
  const int64_t slot = floor_div(k, kSymbolsPerSlot);
  const int symbol = int(k - slot * kSymbolsPerSlot);
  return slot * kTicksSlot + (symbol == 0 ? 0 : kTicksLongSymbol + (symbol - 1) * kTicksSymbol);
}

int64_t Timebase::first_marker_symbol() const {
  int64_t k = 0;
  // The image converts the marker position 8 ticks after a load and needs 4 more to fire.
  while (symbol_start_tick(k) - output_offset < 12) ++k;
  return k;
}

double Timebase::marker_ns(int64_t k) const {
  return tick_time(double(symbol_start_tick(k) - output_offset));
}

double Timebase::send_ns(int64_t k, int group) const {
  return marker_ns(k) + group_word_index(group) * word_ns();
}

double Timebase::deadline_ns(int64_t k, int group) const {
  return marker_ns(k) + deadline_offset_words(group) * word_ns() + deadline_trim * tick_ns();
}

double Timebase::frame_end_ns(int64_t k, int nprb) const {
  return marker_ns(k) + link_frame_words(nprb) * word_ns();
}

int64_t Timebase::next_marker_symbol(double t) const {
  int64_t k = first_marker_symbol();
  while (marker_ns(k) <= t) ++k;
  return k;
}

int64_t Timebase::symbol_from_header(int frame, int slot, int symbol) const {
  return slot_from_header(frame, slot) * kSymbolsPerSlot + symbol;
}

int64_t Timebase::slot_from_header(int frame, int slot) const {
  const int frames = (frame - frame_load) & 0xFF;
  return int64_t(frames) * kSlotsPerFrame + slot;
}

}  // namespace dlrp
