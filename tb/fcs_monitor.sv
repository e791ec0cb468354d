// Pin monitor of one RGMII receive port, timing the frames that FCS_ERRORS counts.
`timescale 1ns/1ps
module fcs_monitor #(
  parameter int PORT = 0
) (
  input logic       rxc,
  input logic       rx_ctl,
  input logic [3:0] rxd
);
  import tb_pkg::*;

  logic [3:0] low;
  logic       valid;
  bit         in_frame = 0;
  byte        bytes [$];

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input byte value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // A frame counts when it had an SFD, ended with a bad FCS or under 64 bytes, and
  // was not over 1,518 bytes, which OVERSIZE_FRAMES counts instead. RX_ER is never
  // driven by the testbench.
  function automatic bit counted();
    int          first;
    int          length;
    logic [31:0] crc;
    first = 0;
    while (first < bytes.size() && bytes[first] == 8'h55) first++;
    if (first >= bytes.size() || bytes[first] != 8'hD5) return 0;
    first++;
    length = bytes.size() - first;
    if (length > 1518) return 0;
    if (length < 64) return 1;
    crc = 32'hFFFFFFFF;
    for (int i = first; i < bytes.size() - 4; i++) crc = crc32_byte(crc, bytes[i]);
    crc = ~crc;
    return crc != {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3],
                   bytes[bytes.size() - 4]};
  endfunction

  // The frame ends at R0, the first rising RXC with RX_CTL low.
  always @(posedge rxc) begin
    if (in_frame && !rx_ctl) begin
      in_frame = 0;
      if (counted()) fcs_error_seen(PORT, $realtime);
      bytes.delete();
    end
    valid = rx_ctl;
    low = rxd;
  end

  always @(negedge rxc)
    if (valid) begin
      in_frame = 1;
      bytes.push_back({rxd, low});
    end

endmodule
