// Duplicate of one issued update

module lap_injector #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         upd_valid,
  input  logic [8:0]   upd_slot,
  input  logic [127:0] upd_data,
  input  logic [8:0]   slot_release,
  output logic         injected
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_report::*;

  bit           wanted = 1'b0;
  bit           done = 1'b0;
  logic [23:0]  target;
  logic [8:0]   slot;
  logic [127:0] data;
  int           wait_cycles = -1;
  event         force_request;

  // The update that must arrive after the release pointer has passed its slot
  bit           late_wanted = 1'b0, late_seen = 1'b0, late_passed = 1'b0;
  logic [23:0]  late_target;
  int           late_slot;

  // The real update of the late slot's next lap, which must be sent
  bit           next_wanted = 1'b0;
  logic [23:0]  next_target;
  int           next_slot;

  initial injected = 1'b0;

  // Read the sequence number whose update is sent twice, or "none"
  task automatic load(input string path);
    int fd, code;
    string word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("lane %0d: cannot open %s", LANE, path));
      return;
    end
    code = $fscanf(fd, "%s", word);
    if (word == "duplicate") begin
      code = $fscanf(fd, "%h", target);
      wanted = 1'b1;
      code = $fscanf(fd, "%s", word);
      if (word == "late") begin
        code = $fscanf(fd, "%h %d", late_target, late_slot);
        late_wanted = 1'b1;
        code = $fscanf(fd, "%s", word);
        if (word == "next") begin
          code = $fscanf(fd, "%h %d", next_target, next_slot);
          next_wanted = 1'b1;
        end else begin
          fail($sformatf("lane %0d: no next lap of the late slot in %s", LANE, path));
        end
      end
    end else if (word != "none") begin
      fail($sformatf("lane %0d: unknown item '%s' in %s", LANE, word, path));
    end
    $fclose(fd);
  endtask

  // Force the copy two cycles after the original, so that the formatter
  // finds its slot still flagged and loses it
  always @(posedge clk) begin
    if (late_wanted && !late_seen && upd_valid && !reset && !injected && upd_data[87:64] == late_target) begin
      late_seen   = 1'b1;
      late_passed = 9'(late_slot - int'(slot_release)) >= 9'd256;
      note($sformatf("lane %0d: update of slot %0d (seq %06x) issued with the release pointer at %0d",
                     LANE, late_slot, late_target, slot_release));
    end
    if (wait_cycles > 0) begin
      wait_cycles--;
      if (wait_cycles == 0) begin
        #1.0;
        injected = 1'b1;
        -> force_request;
        @(posedge clk);
        #1.0;
        injected = 1'b0;
        done = 1'b1;
        note($sformatf("lane %0d: update of slot %0d (seq %06x) sent again", LANE, slot, target));
      end
    end else if (wanted && !done && wait_cycles < 0 && upd_valid && !reset && !injected &&
                 upd_data[87:64] == target) begin
      slot = upd_slot;
      data = upd_data;
      wait_cycles = 2;
    end
  end

endmodule
