// RGMII PHY transmit-side model and frame checker

module rgmii_sink #(
  parameter string NAME = "A"
) (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  typedef logic [7:0] frame_t [$];

  frame_t  expected [$];
  int      frames_received = 0;
  int      frames_matched  = 0;
  int      sent_seq [logic [23:0]];
  int      error_frames    = 0;
  bit      check_enabled   = 1'b0;
  bit      offline         = 1'b0;
  int      dump            = 0;
  realtime last_frame_end  = 0.0;

  logic [3:0] low_nibble;
  logic       rise_ctl;
  logic [7:0] bytes [$];
  bit         byte_error;

  // Frames that a reset cuts: a "cut" entry of frames.exp is a frame that
  // must end with one error byte after a prefix of its bytes, and a reset
  // of the transmit side drops the expected frames up to the next "mark"
  bit         expected_cut [$];
  int         marks [$];
  int         expected_index [$];
  int         frames_lost = 0;
  int         cut_frames = 0;
  int         error_bytes = 0;
  int         error_at = -1;

  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[k]) begin
      crc ^= {24'h0, data[k]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Load the expected frames, in order
  task automatic load(input string path);
    int fd, count, code;
    string word;
    logic [7:0] value;
    frame_t frame;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("tx %s: cannot open %s", NAME, path));
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "end") break;
      if (word == "mark") begin
        marks.push_back(expected.size());
        continue;
      end
      code = $fscanf(fd, "%d", count);
      frame.delete();
      repeat (count) begin
        code = $fscanf(fd, "%h", value);
        frame.push_back(value);
      end
      expected_index.push_back(expected.size());
      expected.push_back(frame);
      expected_cut.push_back(word == "cut");
    end
    $fclose(fd);
    check_enabled = 1'b1;
    note($sformatf("tx %s: %0d update frames expected", NAME, expected.size()));
  endtask

  function automatic string hex_window(input logic [7:0] data [$], int at);
    string text = "";
    for (int k = at - 4; k < at + 8; k++)
      if (k == at) text = {text, $sformatf("[%02x]", data[k])};
      else if (k >= 0 && k < data.size()) text = {text, $sformatf(" %02x", data[k])};
    return text;
  endfunction

  // A reset of the transmit side: the frame on the line, if any, ends with
  // an error byte, and the frames expected before the next mark are lost
  function automatic void reset_cut(input bit on_line);
    int mark, keep;
    if (marks.size() == 0) begin
      fail($sformatf("tx %s: transmit reset without a mark in the expected frames", NAME));
      return;
    end
    mark = marks.pop_front();
    keep = 0;
    if (on_line) begin
      if (expected_index.size() == 0 || expected_index[0] >= mark)
        fail($sformatf("tx %s: a frame on the line at the reset, none expected before it", NAME));
      else begin
        expected_cut[0] = 1'b1;
        keep = 1;
      end
    end
    while (expected_index.size() > keep && expected_index[keep] < mark) begin
      expected.delete(keep);
      expected_cut.delete(keep);
      expected_index.delete(keep);
      frames_lost++;
    end
    note($sformatf("tx %s: transmit reset, %0d expected frames lost%s", NAME, frames_lost,
                   keep != 0 ? ", the frame on the line must end with an error byte" : ""));
  endfunction

  // Check a cut frame: one error byte, after a prefix of the expected frame
  function automatic bit cut_matches(input logic [7:0] line [$], input frame_t want);
    logic [7:0] whole [$];
    for (int k = 0; k < 7; k++) whole.push_back(8'h55);
    whole.push_back(8'hD5);
    foreach (want[k]) whole.push_back(want[k]);
    if (error_bytes != 1 || error_at != line.size() - 1 || line.size() - 1 > whole.size())
      return 1'b0;
    for (int k = 0; k < line.size() - 1; k++)
      if (line[k] !== whole[k]) return 1'b0;
    return 1'b1;
  endfunction

  // Check one frame against the next expected one
  function automatic void finish_frame(input logic [7:0] line [$], bit had_error);
    int start, length;
    frame_t frame, want;
    frames_received++;
    if (expected_cut.size() != 0 && expected_cut[0] && !offline) begin
      want = expected.pop_front();
      void'(expected_cut.pop_front());
      void'(expected_index.pop_front());
      cut_frames++;
      check(had_error && cut_matches(line, want),
            $sformatf("tx %s: frame %0d cut after %0d of %0d bytes with %0d error bytes, the last at %0d",
                      NAME, frames_received, line.size() - 1, want.size() + 8, error_bytes, error_at));
      error_bytes = 0;
      error_at = -1;
      return;
    end
    error_bytes = 0;
    error_at = -1;
    start = 0;
    while (start < line.size() && line[start] == 8'h55) start++;
    if (start != 7 || start >= line.size() || line[start] != 8'hD5) begin
      fail($sformatf("tx %s: frame %0d has a bad preamble (%0d bytes of 0x55)",
                     NAME, frames_received, start));
      return;
    end
    for (int k = start + 1; k < line.size(); k++) frame.push_back(line[k]);
    length = frame.size();
    if (had_error) begin
      error_frames++;
      note($sformatf("tx %s: frame %0d ends with TX_ER", NAME, frames_received));
    end
    if (length < 64 || crc32(frame[0:length-5]) != {frame[length-1], frame[length-2], frame[length-3], frame[length-4]}) begin
      fail($sformatf("tx %s: frame %0d of %0d bytes has a bad FCS or length",
                     NAME, frames_received, length));
    end else if (!had_error) begin
      // Count the sequence number of every update sent, from the UDP length
      int updates = (int'({frame[38], frame[39]}) - 8) / 16;
      for (int k = 0; k < updates && 42 + 16 * k + 16 <= length - 4; k++)
        sent_seq[{frame[42 + 16 * k + 5], frame[42 + 16 * k + 6], frame[42 + 16 * k + 7]}]++;
    end
    if (dump != 0) begin
      string text = "";
      foreach (frame[k]) text = {text, $sformatf("%02x", frame[k])};
      $fdisplay(dump, "frame %0d %s", length, text);
    end
    if (offline) return;
    if (!check_enabled) return;
    if (expected.size() == 0) begin
      fail($sformatf("tx %s: unexpected frame %0d of %0d bytes", NAME, frames_received, length));
      return;
    end
    want = expected.pop_front();
    if (expected_cut.size() != 0) void'(expected_cut.pop_front());
    if (expected_index.size() != 0) void'(expected_index.pop_front());
    if (want.size() != length) begin
      fail($sformatf("tx %s: frame %0d has %0d bytes, expected %0d",
                     NAME, frames_received, length, want.size()));
      return;
    end
    foreach (want[k]) begin
      if (want[k] !== frame[k]) begin
        fail($sformatf("tx %s: frame %0d differs at byte %0d: got%s expected%s",
                       NAME, frames_received, k, hex_window(frame, k), hex_window(want, k)));
        return;
      end
    end
    frames_matched++;
    pass($sformatf("tx %s: frame %0d", NAME, frames_received));
  endfunction

  // Sample both edges of the forwarded clock
  always @(posedge txc) begin
    low_nibble = txd;
    rise_ctl   = tx_ctl;
  end

  always @(negedge txc) begin
    if (rise_ctl) begin
      bytes.push_back({txd, low_nibble});
      if (tx_ctl ^ rise_ctl) begin
        byte_error = 1'b1;
        error_bytes++;
        error_at = bytes.size() - 1;
      end
    end else if (bytes.size() != 0) begin
      finish_frame(bytes, byte_error);
      bytes.delete();
      byte_error = 1'b0;
      last_frame_end = $realtime;
    end
  end

endmodule
