// Pin-to-pin timing of records and updates

module pin_monitor (
  input logic       a_rxc,
  input logic       a_rx_ctl,
  input logic [3:0] a_rxd,
  input logic       b_rxc,
  input logic       b_rx_ctl,
  input logic [3:0] b_rxd,
  input logic       a_txc,
  input logic       a_tx_ctl,
  input logic [3:0] a_txd
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  localparam int HEADER = 42;
  localparam int RECORD = 32;
  localparam int UPDATE = 16;

  typedef logic [7:0] byte_queue_t [$];
  typedef longint     time_queue_t [$];

  int     dump = 0;
  longint tx_late_ps = 0;
  int     records [2] = '{0, 0};
  int     updates = 0;

  // Open the timing file named by +pins, if any
  task automatic open_dump(input string stimulus_dir);
    string path;
    if (!$value$plusargs("pins=%s", path)) return;
    dump = $fopen(path, "w");
    if (dump == 0) fail($sformatf("pins: cannot write %s", path));
    else note($sformatf("pins: record and update times go to %s", path));
    if ($value$plusargs("pin_plant_tx_ps=%d", tx_late_ps))
      note($sformatf("pins: every transmit time moved by %0d ps", tx_late_ps));
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Frame bytes after the SFD, each with the rising clock edge that sampled its low nibble
  function automatic int frame_start(input byte_queue_t line);
    int start = 0;
    while (start < line.size() && line[start] == 8'h55) start++;
    if (start >= line.size() || line[start] != 8'hD5) return -1;
    return start + 1;
  endfunction

  function automatic void receive_frame(input int port, input byte_queue_t line, input time_queue_t times);
    int start, count;
    start = frame_start(line);
    if (dump == 0 || start < 0 || line.size() - start < HEADER + RECORD + 4) return;
    count = (line.size() - start - HEADER - 4) / RECORD;
    for (int j = 0; j < count; j++) begin
      int at = start + HEADER + RECORD * j;
      $fdisplay(dump, "rx %s %02x%02x%02x %0d", port == 0 ? "a" : "b",
                line[at + 9], line[at + 10], line[at + 11], times[at]);
      records[port]++;
    end
  endfunction

  function automatic void transmit_frame(input byte_queue_t line, input time_queue_t times);
    int start, count;
    start = frame_start(line);
    if (dump == 0 || start < 0 || line.size() - start < HEADER + 4) return;
    count = ({line[start + 38], line[start + 39]} - 8) / UPDATE;
    for (int k = 0; k < count && start + HEADER + UPDATE * (k + 1) <= line.size(); k++) begin
      int at = start + HEADER + UPDATE * k;
      $fdisplay(dump, "tx %02x%02x%02x %0d", line[at + 5], line[at + 6], line[at + 7],
                times[at] + tx_late_ps);
      updates++;
    end
  endfunction

  // Port A receive
  byte_queue_t a_line;
  time_queue_t a_times;
  logic [3:0]  a_low;
  logic        a_valid;
  always @(posedge a_rxc) begin
    a_low   = a_rxd;
    a_valid = a_rx_ctl;
    if (a_valid) a_times.push_back(now_ps());
    else if (a_line.size() != 0) begin
      receive_frame(0, a_line, a_times);
      a_line.delete();
      a_times.delete();
    end
  end
  always @(negedge a_rxc) if (a_valid) a_line.push_back({a_rxd, a_low});

  // Port B receive
  byte_queue_t b_line;
  time_queue_t b_times;
  logic [3:0]  b_low;
  logic        b_valid;
  always @(posedge b_rxc) begin
    b_low   = b_rxd;
    b_valid = b_rx_ctl;
    if (b_valid) b_times.push_back(now_ps());
    else if (b_line.size() != 0) begin
      receive_frame(1, b_line, b_times);
      b_line.delete();
      b_times.delete();
    end
  end
  always @(negedge b_rxc) if (b_valid) b_line.push_back({b_rxd, b_low});

  // Port A transmit
  byte_queue_t t_line;
  time_queue_t t_times;
  logic [3:0]  t_low;
  logic        t_valid;
  always @(posedge a_txc) begin
    t_low   = a_txd;
    t_valid = a_tx_ctl;
    if (t_valid) t_times.push_back(now_ps());
    else if (t_line.size() != 0) begin
      transmit_frame(t_line, t_times);
      t_line.delete();
      t_times.delete();
    end
  end
  always @(negedge a_txc) if (t_valid) t_line.push_back({a_txd, t_low});

endmodule
