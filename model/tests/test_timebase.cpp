#include <cmath>

#include "../src/timebase.h"
#include "check.h"

using namespace dlrp;

TEST(symbol_starts_follow_the_numerology) {
  CHECK_EQ(Timebase::symbol_start_tick(0), 0);
  CHECK_EQ(Timebase::symbol_start_tick(1), 1112);
  CHECK_EQ(Timebase::symbol_start_tick(2), 2208);
  CHECK_EQ(Timebase::symbol_start_tick(13), 14264);
  CHECK_EQ(Timebase::symbol_start_tick(14), 15360);
  CHECK_EQ(Timebase::symbol_start_tick(15), 16472);
  CHECK_EQ(Timebase::symbol_start_tick(280), 307200);
  CHECK_EQ(1112 + 13 * 1096, kTicksSlot);
}

TEST(first_marker_is_the_first_start_12_ticks_after_the_offset) {
  Timebase tb;
  tb.output_offset = 2192;
  CHECK_EQ(tb.first_marker_symbol(), 2);
  tb.output_offset = 0;
  CHECK_EQ(tb.first_marker_symbol(), 1);
  tb.output_offset = 1112;
  CHECK_EQ(tb.first_marker_symbol(), 2);
  tb.output_offset = 15348;
  CHECK_EQ(tb.first_marker_symbol(), 14);
  tb.output_offset = 15349;
  CHECK_EQ(tb.first_marker_symbol(), 15);
}

TEST(deadline_arithmetic) {
  CHECK_EQ(deadline_offset_words(0), -380);
  CHECK_EQ(deadline_offset_words(12), 2320);
  CHECK_EQ(deadline_offset_words(13), 2545);

  Timebase tb;
  tb.output_offset = 6442;
  tb.pps_ns = 100000.0;
  const double word = 1e9 / 122.88e6;
  const double tick = 4 * word;
  CHECK(std::fabs(tb.marker_ns(6) - (100000.0 + 150 * tick)) < 1e-6);
  CHECK(std::fabs(tb.deadline_ns(6, 0) - tb.marker_ns(6) + 380 * word) < 1e-6);
  CHECK(std::fabs(tb.deadline_ns(6, 12) - tb.marker_ns(6) - 2320 * word) < 1e-6);
  CHECK(std::fabs(tb.send_ns(6, 12) - tb.marker_ns(6) - 2704 * word) < 1e-6);
  CHECK(std::fabs(tb.send_ns(6, 13) - tb.marker_ns(6) - 2929 * word) < 1e-6);
  CHECK(std::fabs(tb.frame_end_ns(6, 56) - tb.marker_ns(6) - 3156 * word) < 1e-6);
  CHECK(std::fabs(tb.deadline_ns(6, 5) - tb.send_ns(6, 5) + 384 * word) < 1e-6);

  tb.deadline_trim = -8;
  CHECK(std::fabs(tb.deadline_ns(6, 0) - tb.marker_ns(6) + 380 * word + 8 * tick) < 1e-6);

  // Deadlines rise through the symbol and into the next one
  for (int64_t k = 6; k < 40; ++k)
    for (int g = 0; g < 14; ++g) {
      const double next = g < 13 ? tb.deadline_ns(k, g + 1) : tb.deadline_ns(k + 1, 0);
      CHECK(next > tb.deadline_ns(k, g));
    }

  tb.ppm_ref = 50.0;
  CHECK(std::fabs(tb.tick_ns() * (1 + 50e-6) - tick) < 1e-9);
}

TEST(next_marker_changes_at_the_marker) {
  Timebase tb;
  tb.output_offset = 1000;
  tb.pps_ns = 0.0;
  CHECK_EQ(tb.next_marker_symbol(0.0), 1);
  CHECK_EQ(tb.next_marker_symbol(tb.marker_ns(1) - 1.0), 1);
  CHECK_EQ(tb.next_marker_symbol(tb.marker_ns(1)), 2);
  CHECK_EQ(tb.next_marker_symbol(tb.marker_ns(20) + 1.0), 21);
}

TEST(symbol_count_runs_on_through_the_frame_wrap) {
  Timebase tb;
  tb.frame_load = 255;
  CHECK_EQ(tb.frame_of(279), 255);
  CHECK_EQ(tb.frame_of(280), 0);
  for (int64_t k = 270; k < 300; ++k) {
    CHECK_EQ((tb.abs_count(k) + 1) & 0xFF, tb.abs_count(k + 1));
    CHECK_EQ((tb.abs_count(k) + 1) & 0xF, tb.abs_count(k + 1) & 0xF);
  }
  for (int64_t slot = 15; slot < 25; ++slot) CHECK_EQ((tb.weight_page(slot) + 1) & 3, tb.weight_page(slot + 1));
  CHECK_EQ(tb.abs_count(0), (255 * 280) & 0xFF);
}

TEST(header_fields_map_to_symbols) {
  Timebase tb;
  tb.frame_load = 250;
  CHECK_EQ(tb.symbol_from_header(250, 0, 0), 0);
  CHECK_EQ(tb.symbol_from_header(250, 1, 3), 17);
  CHECK_EQ(tb.symbol_from_header(2, 0, 0), 8 * 280);
  CHECK_EQ(tb.slot_from_header(251, 4), 24);
  CHECK_EQ(Timebase::slot_of(17), 1);
  CHECK_EQ(Timebase::symbol_of(17), 3);
}
