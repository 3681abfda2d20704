`timescale 1ns/1ps

// AHB-Lite master for the ewu testbench
module ewu_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          errors
);

  localparam int DEPTH = 64;
  localparam int HANG = 4000;

  // Beat control word, as written by the case generator
  //   [1:0] htrans, [2] hwrite, [5:3] hsize, [8:6] hburst, [9] hsel, [10] ERROR expected,
  //   [11] compare read data, [19:12] wait cycles of another slave, [20] wait states expected,
  //   [21] either response allowed
  logic [31:0] beat_address [0:DEPTH-1];
  logic [31:0] beat_data    [0:DEPTH-1];
  logic [31:0] beat_control [0:DEPTH-1];
  logic [31:0] beat_mask    [0:DEPTH-1];
  int          count = 0;

  logic        hold = 1'b0;
  logic [31:0] last_rdata = '0;
  logic        last_resp = 1'b0;
  int          last_waits = 0;
  logic        abandoned = 1'b0;
  int          completed = 0;

  assign hready = hold ? 1'b0 : hreadyout;

  initial begin
    errors = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    foreach (beat_address[i]) begin
      beat_address[i] = '0;
      beat_data[i] = '0;
      beat_control[i] = '0;
      beat_mask[i] = '0;
    end
  end

  task automatic fail(input string text);
    errors += 1;
    $display("ERROR: AHB at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic push(input logic [31:0] address, input logic [31:0] data, input logic [31:0] control,
                      input logic [31:0] mask);
    if (count >= DEPTH) begin
      fail("beat list full");
      return;
    end
    beat_address[count] = address;
    beat_data[count] = data;
    beat_control[count] = control;
    beat_mask[count] = mask;
    count += 1;
  endtask

  function automatic logic transfer(input int beat);
    return beat >= 0 && beat_control[beat][9] && beat_control[beat][1];
  endfunction

  function automatic string label(input int beat);
    return $sformatf("%s %03x (beat %0d, htrans %0d, hsize %0d)", beat_control[beat][2] ? "write" : "read",
                     beat_address[beat], beat, beat_control[beat][1:0], beat_control[beat][5:3]);
  endfunction

  task automatic drive_address(input int beat);
    if (beat < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      return;
    end
    hsel = beat_control[beat][9];
    haddr = beat_address[beat];
    htrans = beat_control[beat][1:0];
    hwrite = beat_control[beat][2];
    hsize = beat_control[beat][5:3];
    hburst = beat_control[beat][8:6];
    hprot = 4'(beat);
  endtask

  task automatic finish(input int beat, input logic resp, input logic [31:0] rdata, input int waits);
    logic [31:0] control;
    control = beat_control[beat];
    completed += 1;
    last_resp = resp;
    last_rdata = rdata;
    last_waits = waits;
    if (!transfer(beat))
      return;
    if (!control[21] && resp != control[10])
      fail($sformatf("%s answered %s, expected %s", label(beat), resp ? "ERROR" : "OKAY",
                     control[10] ? "ERROR" : "OKAY"));
    else if (!resp && control[11] && !control[2] && ((rdata ^ beat_data[beat]) & beat_mask[beat]) != 0)
      fail($sformatf("%s returned %08x, expected %08x", label(beat), rdata, beat_data[beat]));
    if (control[20] && waits == 0)
      fail($sformatf("%s completed without wait states", label(beat)));
  endtask

  // Runs the pushed beats as one pipelined sequence. Each step drives the bus 0.1 ns after the
  // falling edge of hclk and samples the slave 0.05 ns later. A low hresetn abandons the rest.
  task automatic run();
    int  address_beat;
    int  data_beat;
    int  next;
    int  waits;
    int  other;
    logic advance;
    logic error_first;
    logic sampled_ready;
    logic sampled_resp;
    logic [31:0] sampled_rdata;

    address_beat = -1;
    data_beat = -1;
    next = 0;
    waits = 0;
    other = 0;
    advance = 1'b1;
    error_first = 1'b0;
    sampled_ready = 1'b1;
    sampled_resp = 1'b0;
    sampled_rdata = '0;
    abandoned = 1'b0;

    forever begin
      if (!hresetn) begin
        abandoned = 1'b1;
        hold = 1'b0;
        drive_address(-1);
        break;
      end

      // the edge just passed
      if (advance) begin
        if (data_beat >= 0)
          finish(data_beat, sampled_resp, sampled_rdata, waits);
        data_beat = address_beat;
        waits = 0;
        error_first = 1'b0;
        other = 0;
        if (data_beat >= 0 && !beat_control[data_beat][9] && beat_control[data_beat][1])
          other = int'(beat_control[data_beat][19:12]);
        if (next < count) begin
          address_beat = next;
          next += 1;
        end else begin
          address_beat = -1;
        end
        if (address_beat < 0 && data_beat < 0)
          break;
      end else begin
        waits += 1;
      end

      drive_address(address_beat);
      if (data_beat >= 0 && beat_control[data_beat][2])
        hwdata = beat_data[data_beat];
      hold = other > 0;
      if (other > 0)
        other -= 1;

      #0.05;
      sampled_ready = hreadyout;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      advance = hready;

      // response rules
      if (!transfer(data_beat)) begin
        if (!sampled_ready || sampled_resp)
          fail($sformatf("slave not ready with OKAY in a cycle without a transfer (hreadyout %b, hresp %b)",
                         sampled_ready, sampled_resp));
      end else if (sampled_resp && !sampled_ready) begin
        if (error_first)
          fail($sformatf("%s: ERROR response longer than two cycles", label(data_beat)));
        error_first = 1'b1;
      end else if (sampled_resp && !error_first) begin
        fail($sformatf("%s: ERROR without its first cycle", label(data_beat)));
      end else if (!sampled_resp && error_first) begin
        fail($sformatf("%s: ERROR response not completed", label(data_beat)));
        error_first = 1'b0;
      end

      if (waits > HANG) begin
        fail($sformatf("%s: no response in %0d hclk cycles", label(data_beat), HANG));
        $display("BENCH FAIL AHB hang");
        $finish;
      end

      @(negedge hclk);
      #0.1;
    end

    hold = 1'b0;
    drive_address(-1);
    count = 0;
  endtask

  // IDLE, BUSY and unselected data phases, whoever drives them, get a zero-wait OKAY
  logic transfer_phase = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && !transfer_phase && (!hreadyout || hresp))
      fail($sformatf("slave not ready with OKAY after an IDLE, BUSY or unselected transfer (hreadyout %b, hresp %b)",
                     hreadyout, hresp));
    if (!hresetn)
      transfer_phase <= 1'b0;
    else if (hready)
      transfer_phase <= hsel && htrans[1];
  end

  task automatic read(input logic [31:0] address, output logic [31:0] data, output logic resp);
    push(address, '0, 32'h0000_0212, '0);
    @(negedge hclk);
    #0.1;
    run();
    data = last_rdata;
    resp = last_resp;
  endtask

endmodule
