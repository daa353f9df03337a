// Bank crossbar unit test

`timescale 1ns/1ps

module bank_xbar_tb;
  import psr_pkg::*;

  localparam int PORTS = 3 * SLICES;
  localparam int CYCLES = 200000;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = ~clk;

  logic [SLICES-1:0]       mr_req, ew_req, sr_req;
  logic [SLICES-1:0][10:0] mr_seg, ew_seg, sr_seg;
  logic [SLICES-1:0][2:0]  mr_word, ew_word, sr_word;
  logic [SLICES-1:0][63:0] ew_wdata;
  logic [SLICES-1:0]       mr_gnt, ew_gnt, sr_gnt, mr_rvalid, sr_rvalid;
  logic [SLICES-1:0][63:0] mr_rdata, sr_rdata;

  bank_xbar dut (.*);

  // per-port request state
  logic [PORTS-1:0]       req;
  logic [PORTS-1:0][10:0] seg;
  logic [PORTS-1:0][2:0]  word;
  logic [SLICES-1:0][63:0] wdata;
  logic [PORTS-1:0]       gnt;
  int waited [PORTS];
  logic [PORTS-1:0] granted = '0;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      mr_req[s] = req[3*s];   mr_seg[s] = seg[3*s];   mr_word[s] = word[3*s];
      ew_req[s] = req[3*s+1]; ew_seg[s] = seg[3*s+1]; ew_word[s] = word[3*s+1];
      sr_req[s] = req[3*s+2]; sr_seg[s] = seg[3*s+2]; sr_word[s] = word[3*s+2];
      ew_wdata[s] = wdata[s];
      gnt[3*s] = mr_gnt[s]; gnt[3*s+1] = ew_gnt[s]; gnt[3*s+2] = sr_gnt[s];
    end
  end

  // reference store and the reads in flight
  logic [63:0] store [int];
  typedef struct { int due; bit known; logic [63:0] data; } read_t;
  read_t inflight [2*SLICES][$];
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int cycle = 0;
  int max_wait = 0;

  function automatic int bank_of(input logic [10:0] s);
    return int'(s) % 7;
  endfunction

  task automatic fail(input string msg);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  initial begin
    int key;
    int r;
    int per_bank [7];
    read_t rd;
    req = '0;
    repeat (4) @(negedge clk);
    rst = 0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // check read returns
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 2; k++) begin
          r = 2 * s + k;
          if ((k == 0 ? mr_rvalid[s] : sr_rvalid[s])) begin
            if (inflight[r].size() == 0) fail($sformatf("unexpected rvalid on read port %0d", r));
            else begin
              rd = inflight[r].pop_front();
              if (rd.due != cycle) fail($sformatf("read port %0d returned at %0d, due %0d", r, cycle, rd.due));
              if (rd.known && (k == 0 ? mr_rdata[s] : sr_rdata[s]) !== rd.data)
                fail($sformatf("read port %0d data %h, expected %h", r, (k == 0 ? mr_rdata[s] : sr_rdata[s]), rd.data));
            end
          end
        end
      end

      // new requests, held until granted
      for (int p = 0; p < PORTS; p++) begin
        if (granted[p]) req[p] = 0;
        if (!req[p] && $urandom_range(99) < 60) begin
          req[p] = 1;
          waited[p] = 0;
          // a small address set makes ports meet at one bank
          seg[p] = (cycle < CYCLES / 2) ? 11'($urandom_range(27)) : 11'($urandom_range(1791));
          word[p] = 3'($urandom_range(7));
          if (p % 3 == 1) wdata[p / 3] = {$urandom, $urandom};
        end
      end

      // let the grants settle for this cycle's requests
      #1;
      granted = gnt;
      // check grants of this cycle
      for (int b = 0; b < 7; b++) per_bank[b] = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (gnt[p] && !req[p]) fail($sformatf("grant without request on port %0d", p));
        if (gnt[p]) per_bank[bank_of(seg[p])]++;
      end
      for (int b = 0; b < 7; b++) if (per_bank[b] > 1) fail($sformatf("bank %0d granted %0d ports", b, per_bank[b]));
      for (int p = 0; p < PORTS; p++) begin
        if (req[p] && !gnt[p]) begin
          for (int q = 0; q < PORTS; q++) if (gnt[q] && bank_of(seg[q]) == bank_of(seg[p])) waited[p]++;
          if (waited[p] > PORTS - 1) fail($sformatf("port %0d waited %0d grants", p, waited[p]));
          if (waited[p] > max_wait) max_wait = waited[p];
        end
      end

      // apply granted accesses to the reference
      for (int p = 0; p < PORTS; p++) begin
        if (gnt[p]) begin
          key = int'(seg[p]) * 8 + int'(word[p]);
          r = 2 * (p / 3) + ((p % 3) == 2 ? 1 : 0);
          if (p % 3 == 1) begin
            store[key] = wdata[p / 3];
            writes++;
          end else begin
            rd.due = cycle + 3;
            rd.known = store.exists(key);
            rd.data = rd.known ? store[key] : '0;
            inflight[r].push_back(rd);
            reads++;
          end
        end
      end

    end
    $display("bank_xbar: %0d reads and %0d writes checked, longest wait %0d grants", reads, writes, max_wait);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
