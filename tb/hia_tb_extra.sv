`timescale 1ns/1ps

module hia_tb_extra;

  import hia_extra::*;

  real period_ns;
  string test;
  int latency;
  int rings;
  int records;
  longint watchdog_cycles = 60000;
  bit finishing = 0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  wire  [16:0]  scan_out;
  wire  [3:0]   axi_awid;
  wire  [47:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awlock;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire  [3:0]   axi_awqos;
  wire          axi_awvalid;
  wire          axi_awready;
  wire  [127:0] axi_wdata;
  wire  [15:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_wready;
  wire  [3:0]   axi_bid;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  wire          axi_bready;
  wire  [3:0]   axi_arid;
  wire  [47:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arlock;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  wire  [3:0]   axi_arqos;
  wire          axi_arvalid;
  wire          axi_arready;
  wire  [3:0]   axi_rid;
  wire  [127:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;
  wire          axi_rvalid;
  wire          axi_rready;
  wire          sw_tx_valid;
  wire          sw_tx_ready;
  wire  [127:0] sw_tx_data;
  wire          sw_tx_last;
  wire          sw_tx_crd_valid;
  wire  [10:0]  sw_tx_crd_hopid;
  wire          sw_rx_valid;
  wire          sw_rx_ready;
  wire  [127:0] sw_rx_data;
  wire          sw_rx_last;
  wire          sw_rx_crd_valid;
  wire  [10:0]  sw_rx_crd_hopid;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [31:0]  irq;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pstrb = 0;

  // tasks set these and the pins follow on the falling edge of pclk, because Verilator does not settle the
  // design's logic after a write from a task
  logic         psel_next = 0;
  logic         penable_next = 0;
  logic         pwrite_next = 0;
  logic [11:0]  paddr_next = 0;
  logic [31:0]  pwdata_next = 0;

  always @(negedge pclk) begin
    apb_psel <= psel_next;
    apb_penable <= penable_next;
    apb_pwrite <= pwrite_next;
    apb_paddr <= paddr_next;
    apb_pwdata <= pwdata_next;
    apb_pstrb <= pwrite_next ? 4'hf : 4'h0;
  end

  hia dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arlock      (axi_arlock),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arqos       (axi_arqos),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .sw_tx_valid     (sw_tx_valid),
    .sw_tx_ready     (sw_tx_ready),
    .sw_tx_data      (sw_tx_data),
    .sw_tx_last      (sw_tx_last),
    .sw_tx_crd_valid (sw_tx_crd_valid),
    .sw_tx_crd_hopid (sw_tx_crd_hopid),
    .sw_rx_valid     (sw_rx_valid),
    .sw_rx_ready     (sw_rx_ready),
    .sw_rx_data      (sw_rx_data),
    .sw_rx_last      (sw_rx_last),
    .sw_rx_crd_valid (sw_rx_crd_valid),
    .sw_rx_crd_hopid (sw_rx_crd_hopid),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq)
  );

  hia_tb_extra_axi u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  hia_tb_extra_switch u_sw (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_valid     (sw_tx_valid),
    .tx_ready     (sw_tx_ready),
    .tx_data      (sw_tx_data),
    .tx_last      (sw_tx_last),
    .tx_crd_valid (sw_tx_crd_valid),
    .tx_crd_hopid (sw_tx_crd_hopid),
    .rx_valid     (sw_rx_valid),
    .rx_ready     (sw_rx_ready),
    .rx_data      (sw_rx_data),
    .rx_last      (sw_rx_last),
    .rx_crd_valid (sw_rx_crd_valid),
    .rx_crd_hopid (sw_rx_crd_hopid)
  );

  // clocks

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) * 1ps) clk = 1;
      #((period_ps - period_ps / 2) * 1ps) clk = 0;
    end
  end

  initial begin
    #1.237ns;
    forever #2.5ns pclk = ~pclk;
  end

  // the cycle count moves on the falling edge, so every model reads one value at the rising edge
  always @(negedge clk) begin
    cycle++;
    if (errors > 0 && !keep_going && !finishing) begin
      finishing = 1;
      $fatal(1, "BENCH FAIL %0d errors in test %s", errors, test);
    end
    if (cycle > watchdog_cycles && !finishing) begin
      finishing = 1;
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      $fatal(1, "BENCH FAIL watchdog");
    end
  end

  // apb

  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                     output bit err);
    int waits;
    rdata = 0;
    err = 0;
    @(posedge pclk);
    psel_next <= 1;
    penable_next <= 0;
    pwrite_next <= write;
    paddr_next <= addr;
    pwdata_next <= wdata;
    @(posedge pclk);
    penable_next <= 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        @(posedge pclk);
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h without PREADY", addr));
        break;
      end
    end
    psel_next <= 0;
    penable_next <= 0;
  endtask

  task automatic wr(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    apb(1, addr, data, rdata, err);
    if (err)
      fail($sformatf("write %03h = %08h failed with PSLVERR", addr, data));
  endtask

  task automatic rd(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb(0, addr, 0, data, err);
    if (err)
      fail($sformatf("read %03h failed with PSLVERR", addr));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // rings: direction 0 transmit, 1 receive

  localparam bit [4:0] BASE_LO = 5'h00;
  localparam bit [4:0] BASE_HI = 5'h04;
  localparam bit [4:0] CTRL = 5'h08;
  localparam bit [4:0] HOP = 5'h0C;
  localparam bit [4:0] TAIL = 5'h10;
  localparam bit [4:0] HEAD = 5'h14;
  localparam bit [4:0] STATUS = 5'h18;
  localparam bit [11:0] RX_DISCARD = 12'h408;
  localparam bit [11:0] RX_OVERRUN = 12'h40C;
  localparam bit [11:0] TX_CRD_DROP = 12'h410;
  localparam bit [11:0] IRQ_WIRES = 12'h414;

  bit [47:0] ring_base [2][MAX_RINGS];
  int ring_size [2][MAX_RINGS];
  longint ring_posted [2][MAX_RINGS];
  bit [47:0] rx_buffer [MAX_RINGS][int];
  bit ring_on [2][MAX_RINGS];
  bit [10:0] ring_hop [2][MAX_RINGS];

  function automatic string ring_name(int dir);
    if (dir)
      return "receive";
    return "transmit";
  endfunction

  function automatic bit [11:0] reg_addr(int dir, int n, bit [4:0] offset);
    return 12'(dir * 'h200 + n * 'h20) + 12'(offset);
  endfunction

  function automatic bit [47:0] desc_addr(int dir, int n, longint k);
    return ring_base[dir][n] + 48'(16 * (k % ring_size[dir][n]));
  endfunction

  function automatic bit [31:0] ctrl_value(int dir, int n, bit enable);
    return {19'd0, 5'(dir * 16 + n), 7'd0, enable};
  endfunction

  task automatic set_hop(int dir, int n, bit [10:0] hop, bit [3:0] sof, bit [3:0] eof);
    wr(reg_addr(dir, n, HOP), {8'd0, eof, sof, 5'd0, hop});
    ring_hop[dir][n] = hop;
  endtask

  task automatic program_ring(int dir, int n, bit [10:0] hop, bit [3:0] sof, bit [3:0] eof, int size_code);
    bit [47:0] base;
    ring_size[dir][n] = 4 << size_code;
    base = alloc(16 * ring_size[dir][n], 64);
    ring_base[dir][n] = base;
    wr(reg_addr(dir, n, BASE_LO), {base[31:6], 6'd0});
    wr(reg_addr(dir, n, BASE_HI), {12'd0, 4'(size_code), base[47:32]});
    set_hop(dir, n, hop, sof, eof);
  endtask

  task automatic enable_ring(int dir, int n);
    ring_posted[dir][n] = 0;
    wr(reg_addr(dir, n, CTRL), ctrl_value(dir, n, 1));
    ring_on[dir][n] = 1;
  endtask

  task automatic disable_ring(int dir, int n);
    wr(reg_addr(dir, n, CTRL), ctrl_value(dir, n, 0));
    ring_on[dir][n] = 0;
  endtask

  // an enable with a HopID that no record holds while every record of the direction holds another
  task automatic enable_refused(int dir, int n, bit [10:0] hop);
    bit [31:0] c;
    bit [31:0] s;
    bit err;
    apb(1, reg_addr(dir, n, CTRL), ctrl_value(dir, n, 1), c, err);
    rd(reg_addr(dir, n, CTRL), c);
    rd(reg_addr(dir, n, STATUS), s);
    if (!err)
      fail($sformatf("%s ring %0d enabled with HopID %03h while all %0d records hold other HopIDs, expected PSLVERR",
                     ring_name(dir), n, hop, records));
    else if (c[0] || !s[1])
      fail($sformatf("%s ring %0d reads CTRL %08h and STATUS %08h after its refused enable", ring_name(dir), n, c,
                     s));

    // disable a ring that took the enable anyway, so that +keep_going can show the later checks
    if (c[0]) begin
      disable_ring(dir, n);
      wait_idle(dir, n);
    end
  endtask

  task automatic wait_idle(int dir, int n);
    bit [31:0] s;
    longint start;
    start = cycle;
    forever begin
      rd(reg_addr(dir, n, STATUS), s);
      if (s[1])
        break;
      if (cycle - start > 5000) begin
        fail($sformatf("%s ring %0d not IDLE 5000 cycles after its disable", ring_name(dir), n));
        break;
      end
      wait_cycles(16);
    end
  endtask

  task automatic wait_error(int n);
    bit [31:0] s;
    longint start;
    start = cycle;
    forever begin
      rd(reg_addr(0, n, STATUS), s);
      if (s[2])
        break;
      if (cycle - start > 3000) begin
        fail($sformatf("transmit ring %0d shows no ERROR 3000 cycles after its failed fetch", n));
        break;
      end
      wait_cycles(16);
    end
  endtask

  task automatic check_credit(int n, int expected, string when);
    bit [31:0] s;
    rd(reg_addr(0, n, STATUS), s);
    if (s[15:8] != 8'(expected))
      fail($sformatf("transmit ring %0d STATUS.CREDIT %0d %s, expected %0d", n, s[15:8], when, expected));
  endtask

  task automatic check_global(bit [11:0] addr, string name, int expected);
    bit [31:0] v;
    rd(addr, v);
    if (v != 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, v, expected));
  endtask

  // descriptors

  function automatic bit [127:0] descriptor(bit [47:0] addr, int len);
    return {32'd0, 16'd0, 16'(len), 16'd0, addr};
  endfunction

  function automatic bit [47:0] tx_frame(int len, int offset);
    bit [47:0] a;
    a = alloc(len + 16, 256) + 48'(offset);
    for (int i = 0; i < len; i++)
      mem_set_byte(a + 48'(i), 8'(rnd()));
    return a;
  endfunction

  task automatic post_tx(int n, bit [47:0] addrs[$], int lens[$]);
    foreach (addrs[i]) begin
      mem_write(desc_addr(0, n, ring_posted[0][n]), descriptor(addrs[i], lens[i]), '1);
      ring_posted[0][n]++;
    end
    wr(reg_addr(0, n, TAIL), 32'(ring_posted[0][n] % ring_size[0][n]));
  endtask

  task automatic post_rx(int n, int count, int len);
    bit [47:0] a;
    for (int i = 0; i < count; i++) begin
      a = alloc(len, 256);
      rx_buffer[n][ring_posted[1][n]] = a;
      mem_write(desc_addr(1, n, ring_posted[1][n]), descriptor(a, len), '1);
      ring_posted[1][n]++;
    end
    wr(reg_addr(1, n, TAIL), 32'(ring_posted[1][n] % ring_size[1][n]));
  endtask

  function automatic bit [31:0] status_of(int dir, int n, longint k);
    bit [127:0] d;
    d = mem_read(desc_addr(dir, n, k));
    return d[127:96];
  endfunction

  task automatic wait_writeback(int dir, int n, longint k, int limit);
    longint start;
    start = cycle;
    while (!status_of(dir, n, k)[31]) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s ring %0d descriptor %0d not written back within %0d cycles",
                       ring_name(dir), n, k, limit));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic check_writeback(int dir, int n, longint k, bit err, bit eof, int count);
    bit [31:0] s;
    bit [31:0] expected;
    wait_writeback(dir, n, k, 4000);
    s = status_of(dir, n, k);
    expected = {1'b1, err, eof, 12'd0, 17'(count)};
    if (s != expected)
      fail($sformatf("%s ring %0d descriptor %0d written back %08h, expected %08h (DONE, ERR %0d, EOF %0d, COUNT %0d)",
                     ring_name(dir), n, k, s, expected, err, eof, count));
  endtask

  // receive frames: one frame into one buffer

  function automatic void append_mem(ref byte unsigned bytes[$], input bit [47:0] addr, input int len);
    for (int i = 0; i < len; i++)
      bytes.push_back(mem_byte(addr + 48'(i)));
  endfunction

  task automatic check_rx_frame(int n, longint k, byte unsigned expected[$]);
    bit [47:0] a;
    int wrong;
    check_writeback(1, n, k, 0, 1, expected.size());
    a = rx_buffer[n][k];
    wrong = 0;
    foreach (expected[i])
      if (mem_byte(a + 48'(i)) != expected[i]) begin
        if (wrong == 0)
          fail($sformatf("receive ring %0d descriptor %0d byte %0d is %02h, expected %02h", n, k, i,
                         mem_byte(a + 48'(i)), expected[i]));
        wrong++;
      end
  endtask

  task automatic send_frame(int h, bit [3:0] sof, bit [3:0] eof, byte unsigned bytes[$]);
    byte unsigned data[];
    int len;
    data = new[bytes.size()];
    foreach (bytes[i])
      data[i] = bytes[i];
    for (int from = 0; from < bytes.size(); from += 256) begin
      len = bytes.size() - from < 256 ? bytes.size() - from : 256;
      send_rx(h, from + len == bytes.size() ? eof : sof, data, from, len);
    end
  endtask

  function automatic void random_bytes(ref byte unsigned bytes[$], input int len);
    bytes.delete();
    for (int i = 0; i < len; i++)
      bytes.push_back(8'(rnd()));
  endfunction

  task automatic wait_held(int h, int limit, string what);
    longint start;
    start = cycle;
    while (rx_held[h] < 1) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no receive credit under HopID %03h within %0d cycles", what, h, limit));
        return;
      end
      wait_cycles(4);
    end
  endtask

  task automatic expect_held(int h, int count, string what);
    if (rx_held[h] != count)
      fail($sformatf("%s: switch holds %0d receive credits under HopID %03h, expected %0d", what, rx_held[h], h,
                     count));
  endtask

  // receive credits at the port, per HopID
  int rx_granted [HOPS];

  always @(posedge clk)
    if (rst_n && sw_rx_crd_valid === 1'b1)
      rx_granted[sw_rx_crd_hopid]++;

  task automatic expect_granted(int h, int count, string what);
    if (rx_granted[h] != count)
      fail($sformatf("%s: %0d receive credits granted under HopID %03h, expected %0d", what, rx_granted[h], h,
                     count));
  endtask

  // memory bursts at the port, to tell which buffers were touched
  bit [47:0] burst_lo[$];
  bit [47:0] burst_hi[$];

  always @(posedge clk)
    if (rst_n) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        burst_lo.push_back(axi_awaddr);
        burst_hi.push_back(axi_awaddr + 48'(16 * (axi_awlen + 1)));
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        burst_lo.push_back(axi_araddr);
        burst_hi.push_back(axi_araddr + 48'(16 * (axi_arlen + 1)));
      end
    end

  function automatic bit touched(bit [47:0] addr, int len);
    foreach (burst_lo[i])
      if (burst_lo[i] < addr + 48'(len) && burst_hi[i] > addr)
        return 1;
    return 0;
  endfunction

  // a burst at addr among those from index first on
  task automatic wait_burst(bit [47:0] addr, int first, int limit, string what);
    longint start;
    start = cycle;
    forever begin
      for (int i = first; i < burst_lo.size(); i++)
        if (burst_lo[i] <= addr && burst_hi[i] > addr)
          return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: no burst at %012h within %0d cycles", what, addr, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // transmit packets

  task automatic wait_tx(int h, int count, int limit);
    longint start;
    start = cycle;
    while (tx_log[h].size() < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d transmit packets on HopID %03h within %0d cycles, expected %0d", tx_log[h].size(), h,
                       limit, count));
        return;
      end
      wait_cycles(4);
    end
  endtask

  task automatic wait_returns(int limit);
    longint start;
    start = cycle;
    while (tx_due.size() > 0 && cycle - start < limit)
      wait_cycles(4);
    wait_cycles(40);
  endtask

  function automatic bit packet_there(int h, int k);
    if (k < tx_log[h].size())
      return 1;
    fail($sformatf("transmit packet %0d on HopID %03h missing, %0d sent", k, h, tx_log[h].size()));
    return 0;
  endfunction

  task automatic check_packet(int h, int k, bit [3:0] pdf, bit [47:0] addr, int len);
    packet_c p;
    if (!packet_there(h, k))
      return;
    p = tx_log[h][k];
    if (p.len != len || p.pdf != pdf) begin
      fail($sformatf("transmit packet %0d on HopID %03h has Length %0d and PDF %01h, expected %0d and %01h", k, h,
                     p.len, p.pdf, len, pdf));
      return;
    end
    for (int i = 0; i < len; i++)
      if (p.data[i] != mem_byte(addr + 48'(i))) begin
        fail($sformatf("transmit packet %0d on HopID %03h byte %0d is %02h, expected %02h", k, h, i, p.data[i],
                       mem_byte(addr + 48'(i))));
        return;
      end
  endtask

  task automatic check_closing(int h, int k, bit [3:0] eof);
    packet_c p;
    if (!packet_there(h, k))
      return;
    p = tx_log[h][k];
    if (p.len != 1 || p.pdf != eof) begin
      fail($sformatf("transmit packet %0d on HopID %03h has Length %0d and PDF %01h, expected the closing packet (Length 1, PDF %01h)",
                     k, h, p.len, p.pdf, eof));
      return;
    end
    for (int i = 0; i < 16; i++)
      if (p.data[i] != 0) begin
        fail($sformatf("closing packet on HopID %03h has payload byte %0d = %02h", h, i, p.data[i]));
        return;
      end
  endtask

  task automatic expect_tx_count(int h, int count, string what);
    if (tx_log[h].size() != count)
      fail($sformatf("%s: %0d transmit packets on HopID %03h, expected %0d", what, tx_log[h].size(), h, count));
  endtask

  // receive credits over disables and moved HopIDs

  task automatic test_rx_credits();
    bit [10:0] h1;
    bit [10:0] h2;
    bit [10:0] h3;
    bit [10:0] h4;
    byte unsigned f[$];
    byte unsigned g[$];
    h1 = 11'h123;
    h2 = 11'h245;
    h3 = 11'h367;
    h4 = 11'h489;

    // disable and enable with no traffic
    program_ring(1, 0, h1, 4'h1, 4'h8, 2);
    enable_ring(1, 0);
    wait_held(h1, 300, "first enable of receive ring 0");
    disable_ring(1, 0);
    wait_idle(1, 0);
    enable_ring(1, 0);
    wait_cycles(300);
    expect_held(h1, 1, "receive ring 0 enabled again");
    post_rx(0, 3, 1000);
    random_bytes(f, 256);
    send_frame(h1, 4'h1, 4'h8, f);
    random_bytes(g, 256);
    send_frame(h1, 4'h1, 4'h8, g);
    check_rx_frame(0, 0, f);
    check_rx_frame(0, 1, g);
    wait_cycles(100);
    check_global(RX_OVERRUN, "RX_OVERRUN", 0);
    expect_held(h1, 1, "receive ring 0 after two frames");

    // staged packet discarded at a disable, its HopID then enabled on another ring
    program_ring(1, 1, h2, 4'h1, 4'h8, 2);
    enable_ring(1, 1);
    wait_held(h2, 300, "receive ring 1 enabled");
    random_bytes(f, 256);
    send_frame(h2, 4'h1, 4'h8, f);
    wait_cycles(200);
    expect_held(h2, 0, "packet staged on receive ring 1");
    disable_ring(1, 1);
    wait_idle(1, 1);
    wait_held(h2, 300, "staged packet of receive ring 1 discarded");
    program_ring(1, 2, h2, 4'h1, 4'h8, 2);
    enable_ring(1, 2);
    wait_cycles(300);
    expect_held(h2, 1, "HopID of receive ring 1 enabled on receive ring 2");
    post_rx(2, 2, 1000);
    random_bytes(f, 300);
    send_frame(h2, 4'h1, 4'h8, f);
    check_rx_frame(2, 0, f);

    // HopID moved from ring 3 to ring 4, ring 3 given a new one
    program_ring(1, 3, h3, 4'h2, 4'h9, 2);
    enable_ring(1, 3);
    wait_held(h3, 300, "receive ring 3 enabled");
    post_rx(3, 1, 1000);
    random_bytes(f, 200);
    send_frame(h3, 4'h2, 4'h9, f);
    check_rx_frame(3, 0, f);
    disable_ring(1, 3);
    wait_idle(1, 3);
    program_ring(1, 4, h3, 4'h2, 4'h9, 2);
    enable_ring(1, 4);
    set_hop(1, 3, h4, 4'h2, 4'h9);
    enable_ring(1, 3);
    wait_held(h4, 300, "receive ring 3 enabled with a new HopID");
    wait_cycles(200);
    expect_held(h3, 1, "HopID moved to receive ring 4");
    post_rx(4, 2, 1000);
    post_rx(3, 2, 1000);
    random_bytes(f, 500);
    send_frame(h3, 4'h2, 4'h9, f);
    random_bytes(g, 100);
    send_frame(h4, 4'h2, 4'h9, g);
    check_rx_frame(4, 0, f);
    check_rx_frame(3, 0, g);

    // the moved HopID keeps its record
    disable_ring(1, 4);
    wait_idle(1, 4);
    enable_ring(1, 4);
    wait_cycles(300);
    expect_held(h3, 1, "receive ring 4 enabled again");
    post_rx(4, 1, 1000);
    random_bytes(f, 256);
    send_frame(h3, 4'h2, 4'h9, f);
    check_rx_frame(4, 0, f);
    wait_cycles(100);
    check_global(RX_OVERRUN, "RX_OVERRUN", 0);
  endtask

  // transmit credits over disables and moved HopIDs

  task automatic test_tx_credits();
    bit [10:0] ht;
    bit [10:0] ht2;
    bit [10:0] ha;
    bit [10:0] hb;
    bit [10:0] hc;
    bit [47:0] a;
    bit [47:0] b;
    int granted;
    int sent;
    bit [31:0] credit;
    bit [31:0] dropped;
    ht = 11'h2a1;
    ht2 = 11'h1b3;
    ha = 11'h0c5;
    hb = 11'h0d6;
    hc = 11'h6e2;

    // late credit of an idle HopID over an enable with a new HopID
    program_ring(0, 2, ha, 4'h1, 4'h9, 2);
    enable_ring(0, 2);
    grant(ha, 1);
    wait_cycles(40);
    check_credit(2, 1, "after one credit");
    a = tx_frame(256, 0);
    post_tx(2, '{a}, '{256});
    wait_tx(ha, 1, 3000);
    check_packet(ha, 0, 4'h9, a, 256);
    check_writeback(0, 2, 0, 0, 1, 256);
    disable_ring(0, 2);
    wait_idle(0, 2);
    program_ring(0, 3, hb, 4'h1, 4'h9, 2);
    enable_ring(0, 3);
    wait_cycles(40);
    grant(ha, tx_kept[ha]);
    tx_kept[ha] = 0;
    wait_returns(200);
    enable_ring(0, 2);
    check_credit(2, 1, "after the late credit of its HopID");
    a = tx_frame(256, 0);
    post_tx(2, '{a}, '{256});
    wait_tx(ha, 2, 3000);
    check_packet(ha, 1, 4'h9, a, 256);
    check_writeback(0, 2, 0, 0, 1, 256);
    check_global(TX_CRD_DROP, "TX_CRD_DROP after the late credit", 0);

    // two frames on eight credits
    program_ring(0, 0, ht, 4'h3, 4'hc, 2);
    enable_ring(0, 0);
    tx_auto[ht] = 1;
    grant(ht, 8);
    wait_cycles(40);
    check_credit(0, 8, "after eight credits");
    a = tx_frame(300, 0);
    b = tx_frame(100, 3);
    post_tx(0, '{a, b}, '{300, 100});
    wait_tx(ht, 3, 3000);
    check_packet(ht, 0, 4'h3, a, 256);
    check_packet(ht, 1, 4'hc, a + 256, 44);
    check_packet(ht, 2, 4'hc, b, 100);
    check_writeback(0, 0, 0, 0, 1, 300);
    check_writeback(0, 0, 1, 0, 1, 100);
    wait_returns(500);
    check_credit(0, 8, "after two frames");

    // disable and enable keep the count
    disable_ring(0, 0);
    wait_idle(0, 0);
    enable_ring(0, 0);
    check_credit(0, 8, "after a disable and an enable");
    a = tx_frame(300, 5);
    post_tx(0, '{a}, '{300});
    wait_tx(ht, 5, 3000);
    check_packet(ht, 3, 4'h3, a, 256);
    check_packet(ht, 4, 4'hc, a + 256, 44);
    check_writeback(0, 0, 0, 0, 1, 300);
    wait_returns(500);
    check_credit(0, 8, "after the frame behind the enable");

    // a credit that comes back while the ring is disabled
    tx_auto[ht] = 0;
    a = tx_frame(100, 9);
    post_tx(0, '{a}, '{100});
    wait_tx(ht, 6, 3000);
    check_packet(ht, 5, 4'hc, a, 100);
    disable_ring(0, 0);
    wait_idle(0, 0);
    grant(ht, tx_kept[ht]);
    tx_kept[ht] = 0;
    tx_auto[ht] = 1;
    wait_returns(500);
    check_global(TX_CRD_DROP, "TX_CRD_DROP after a credit returned to a disabled ring", 0);
    check_credit(0, 8, "of the disabled ring after its credit came back");
    enable_ring(0, 0);
    check_credit(0, 8, "after the enable that follows");

    // HopID moved from ring 0 to ring 1
    disable_ring(0, 0);
    wait_idle(0, 0);
    program_ring(0, 1, ht, 4'h3, 4'hc, 2);
    enable_ring(0, 1);
    check_credit(1, 8, "on the HopID moved from transmit ring 0");
    a = tx_frame(600, 7);
    post_tx(1, '{a}, '{600});
    wait_tx(ht, 9, 3000);
    check_packet(ht, 6, 4'h3, a, 256);
    check_packet(ht, 7, 4'h3, a + 256, 256);
    check_packet(ht, 8, 4'hc, a + 512, 88);
    check_writeback(0, 1, 0, 0, 1, 600);
    wait_returns(500);
    check_credit(1, 8, "after the frame on the moved HopID");
    set_hop(0, 0, ht2, 4'h5, 4'hd);
    enable_ring(0, 0);
    check_credit(0, 0, "with a new HopID");
    tx_auto[ht2] = 1;
    grant(ht2, 1);
    a = tx_frame(100, 2);
    post_tx(0, '{a}, '{100});
    wait_tx(ht2, 1, 3000);
    check_packet(ht2, 0, 4'hd, a, 100);
    check_writeback(0, 0, 0, 0, 1, 100);
    wait_returns(500);
    check_credit(0, 1, "on the new HopID");

    // credits that keep coming through a disable and an enable
    disable_ring(0, 1);
    wait_idle(0, 1);
    for (int i = 0; i < 100; i++)
      grant(ht, 1, 3 * i);
    wait_cycles(120);
    enable_ring(0, 1);
    wait_returns(500);
    check_credit(1, 108, "after 100 credits around its enable");

    // drops: a HopID no record holds, and a count at 255
    check_global(TX_CRD_DROP, "TX_CRD_DROP", 0);
    grant(11'h555, 1);
    wait_returns(100);
    check_global(TX_CRD_DROP, "TX_CRD_DROP after a credit on an unused HopID", 1);
    grant(ht, 147);
    wait_returns(1000);
    check_credit(1, 255, "after 147 more credits");
    grant(ht, 1);
    wait_returns(100);
    check_global(TX_CRD_DROP, "TX_CRD_DROP after a credit over 255", 2);
    check_credit(1, 255, "after a credit over 255");
    expect_tx_count(ht, 9, "end");

    // credits returned every cycle while packets take them at 255
    wr(TX_CRD_DROP, 0);
    program_ring(0, 4, hc, 4'h2, 4'ha, 2);
    enable_ring(0, 4);
    grant(hc, 255);
    wait_returns(600);
    check_credit(4, 255, "after 255 credits");
    check_global(TX_CRD_DROP, "TX_CRD_DROP at 255 credits", 0);
    tx_auto[hc] = 1;
    grant(hc, 500);
    a = tx_frame(2048, 0);
    b = tx_frame(1000, 8);
    post_tx(4, '{a, b}, '{2048, 1000});
    wait_tx(hc, 12, 3000);

    // the stream must outlast the last take, so that the count ends at 255
    if (tx_granted[hc] > 255 + 500 - 16)
      fail($sformatf("credit stream of HopID %03h nearly over at its last packet, %0d granted", hc,
                     tx_granted[hc]));
    check_writeback(0, 4, 1, 0, 1, 1000);
    wait_returns(1000);
    expect_tx_count(hc, 12, "transmit ring 4 at 255 credits");
    check_packet(hc, 7, 4'ha, a + 1792, 256);
    check_packet(hc, 11, 4'ha, b + 768, 232);
    granted = tx_granted[hc];
    sent = tx_log[hc].size();
    rd(reg_addr(0, 4, STATUS), credit);
    rd(TX_CRD_DROP, dropped);
    $display("transmit ring 4: %0d credits granted, %0d packets, CREDIT %0d, TX_CRD_DROP %0d", granted, sent,
             credit[15:8], dropped);
    if (credit[15:8] + dropped + sent != granted)
      fail($sformatf("CREDIT %0d + TX_CRD_DROP %0d + %0d packets is not the %0d credits granted", credit[15:8],
                     dropped, sent, granted));
    if (credit[15:8] != 255 || dropped != granted - 255 - sent)
      fail($sformatf("CREDIT %0d and TX_CRD_DROP %0d, expected 255 and %0d", credit[15:8], dropped,
                     granted - 255 - sent));
  endtask

  // frames cut short, looped back to a receive ring

  task automatic test_cut_frames();
    bit [10:0] ht;
    bit [10:0] hr;
    bit [47:0] a;
    bit [47:0] b;
    byte unsigned f[$];

    // transmit ring 2 looped back to receive ring 2
    ht = 11'h301;
    hr = 11'h0f3;
    forward[ht] = hr;
    program_ring(1, 2, hr, 4'h2, 4'ha, 2);
    enable_ring(1, 2);
    wait_held(hr, 300, "receive ring 2 enabled");
    post_rx(2, 4, 1024);
    program_ring(0, 2, ht, 4'h2, 4'ha, 2);
    enable_ring(0, 2);
    tx_auto[ht] = 1;
    grant(ht, 10);
    wait_cycles(40);

    // failed read in the first packet sends nothing
    a = tx_frame(400, 0);
    read_err_lo = a + 32;
    read_err_hi = a + 48;
    post_tx(2, '{a}, '{400});
    check_writeback(0, 2, 0, 1, 1, 0);
    wait_cycles(100);
    expect_tx_count(ht, 0, "failed read in the first packet");

    // failed read in the second packet of frame A
    a = tx_frame(700, 0);
    b = tx_frame(300, 0);
    read_err_lo = a + 320;
    read_err_hi = a + 336;
    post_tx(2, '{a, b}, '{700, 300});
    check_writeback(0, 2, 1, 1, 1, 256);
    check_writeback(0, 2, 2, 0, 1, 300);
    wait_cycles(200);
    check_packet(ht, 0, 4'h2, a, 256);
    check_closing(ht, 1, 4'ha);
    check_packet(ht, 2, 4'h2, b, 256);
    check_packet(ht, 3, 4'ha, b + 256, 44);
    expect_tx_count(ht, 4, "failed read");
    f.delete();
    append_mem(f, a, 256);
    f.push_back(0);
    check_rx_frame(2, 0, f);
    f.delete();
    append_mem(f, b, 300);
    check_rx_frame(2, 1, f);
    wait_returns(500);
    check_credit(2, 10, "after the failed read");
    read_err_lo = 0;
    read_err_hi = 0;

    // transmit ring 3 disabled while a frame waits for credit
    ht = 11'h312;
    hr = 11'h104;
    forward[ht] = hr;
    program_ring(1, 3, hr, 4'h4, 4'hb, 2);
    enable_ring(1, 3);
    wait_held(hr, 300, "receive ring 3 enabled");
    post_rx(3, 4, 1024);
    program_ring(0, 3, ht, 4'h4, 4'hb, 2);
    enable_ring(0, 3);
    tx_auto[ht] = 0;
    grant(ht, 2);
    a = tx_frame(2000, 0);
    post_tx(3, '{a}, '{2000});
    wait_tx(ht, 2, 3000);
    wait_cycles(300);
    expect_tx_count(ht, 2, "2000-byte frame on two credits");
    check_packet(ht, 0, 4'h4, a, 256);
    check_packet(ht, 1, 4'h4, a + 256, 256);
    disable_ring(0, 3);
    wait_idle(0, 3);
    if (writebacks.exists(desc_addr(0, 3, 0)))
      fail("cut 2000-byte frame written back");
    enable_ring(0, 3);
    tx_auto[ht] = 1;
    grant(ht, tx_kept[ht]);
    tx_kept[ht] = 0;
    b = tx_frame(300, 0);
    post_tx(3, '{b}, '{300});
    check_writeback(0, 3, 0, 0, 1, 300);
    wait_cycles(200);
    check_closing(ht, 2, 4'hb);
    check_packet(ht, 3, 4'h4, b, 256);
    check_packet(ht, 4, 4'hb, b + 256, 44);
    expect_tx_count(ht, 5, "frame after the disable");
    if (writebacks[desc_addr(0, 3, 0)] != 1)
      fail($sformatf("transmit ring 3 descriptor 0 written back %0d times, expected once",
                     writebacks[desc_addr(0, 3, 0)]));
    f.delete();
    append_mem(f, a, 512);
    f.push_back(0);
    check_rx_frame(3, 0, f);
    f.delete();
    append_mem(f, b, 300);
    check_rx_frame(3, 1, f);

    // transmit ring 4 stopped by a failed fetch while a frame waits for credit
    ht = 11'h323;
    hr = 11'h115;
    forward[ht] = hr;
    program_ring(1, 4, hr, 4'h6, 4'he, 2);
    enable_ring(1, 4);
    wait_held(hr, 300, "receive ring 4 enabled");
    post_rx(4, 4, 1024);
    program_ring(0, 4, ht, 4'h6, 4'he, 2);
    enable_ring(0, 4);
    tx_auto[ht] = 0;
    grant(ht, 2);
    a = tx_frame(1500, 0);
    post_tx(4, '{a}, '{1500});
    wait_tx(ht, 2, 3000);
    wait_cycles(100);
    fetch_err_lo = desc_addr(0, 4, 1);
    fetch_err_hi = fetch_err_lo + 16;
    b = tx_frame(100, 0);
    post_tx(4, '{b}, '{100});
    wait_error(4);
    fetch_err_lo = 0;
    fetch_err_hi = 0;
    expect_tx_count(ht, 2, "ring stopped by a failed fetch");
    check_packet(ht, 0, 4'h6, a, 256);
    check_packet(ht, 1, 4'h6, a + 256, 256);
    disable_ring(0, 4);
    wait_idle(0, 4);
    enable_ring(0, 4);
    tx_auto[ht] = 1;
    grant(ht, tx_kept[ht]);
    tx_kept[ht] = 0;
    b = tx_frame(300, 0);
    post_tx(4, '{b}, '{300});
    check_writeback(0, 4, 0, 0, 1, 300);
    wait_cycles(200);
    check_closing(ht, 2, 4'he);
    check_packet(ht, 3, 4'h6, b, 256);
    check_packet(ht, 4, 4'he, b + 256, 44);
    expect_tx_count(ht, 5, "frame after the error");
    f.delete();
    append_mem(f, a, 512);
    f.push_back(0);
    check_rx_frame(4, 0, f);
    f.delete();
    append_mem(f, b, 300);
    check_rx_frame(4, 1, f);
  endtask

  // end of a run: nothing in flight, then the enabled rings and the counters

  function automatic bit quiet();
    if (tx_due.size() > 0 || u_sw.tx_cur != null || u_sw.rx_cur != null || sw_tx_valid === 1'b1)
      return 0;
    foreach (rx_hops[i])
      if (rx_queue[rx_hops[i]].size() > 0)
        return 0;
    return u_axi.reads.size() == 0 && u_axi.writes.size() == 0 && u_axi.responses.size() == 0 &&
           u_axi.beats.size() == 0;
  endfunction

  task automatic final_checks(int discard, int overrun, int dropped);
    longint start;
    bit [31:0] s;
    bit [31:0] v;
    int done;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > 5000) begin
        fail("switch or memory traffic still in flight 5000 cycles after the last check");
        break;
      end
      wait_cycles(8);
    end
    wait_cycles(100);

    for (int dir = 0; dir < 2; dir++)
      for (int n = 0; n < rings; n++) begin
        if (!ring_on[dir][n])
          continue;
        rd(reg_addr(dir, n, STATUS), s);
        if (s[2] || s[1])
          fail($sformatf("%s ring %0d STATUS %08h at the end: ERROR %0d, IDLE %0d while enabled", ring_name(dir), n,
                         s, s[2], s[1]));
        if (dir == 0 && s[15:8] != 8'(tx_granted[ring_hop[0][n]] - tx_received[ring_hop[0][n]]))
          fail($sformatf("transmit ring %0d CREDIT %0d at the end, expected %0d", n, s[15:8],
                         tx_granted[ring_hop[0][n]] - tx_received[ring_hop[0][n]]));
        if (dir == 1 && s[15:8] != 0)
          fail($sformatf("receive ring %0d CREDIT %0d", n, s[15:8]));
        done = 0;
        while (done < ring_posted[dir][n] && status_of(dir, n, done)[31])
          done++;
        rd(reg_addr(dir, n, HEAD), v);
        if (v != 32'(done % ring_size[dir][n]))
          fail($sformatf("%s ring %0d HEAD %0d at the end, expected %0d", ring_name(dir), n, v,
                         done % ring_size[dir][n]));
      end

    check_global(RX_DISCARD, "RX_DISCARD", discard);
    check_global(RX_OVERRUN, "RX_OVERRUN", overrun);
    check_global(TX_CRD_DROP, "TX_CRD_DROP", dropped);
    rd(IRQ_WIRES, v);
    if (v != irq)
      fail($sformatf("IRQ_WIRES %08h while irq is %08h", v, irq));
  endtask

  task automatic wait_head(int dir, int n, int expected, int limit);
    bit [31:0] v;
    longint start;
    start = cycle;
    forever begin
      rd(reg_addr(dir, n, HEAD), v);
      if (v == 32'(expected))
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s ring %0d HEAD %0d after %0d cycles, expected %0d", ring_name(dir), n, v, limit,
                       expected));
        break;
      end
      wait_cycles(16);
    end
  endtask

  // every transmit record held, then a HopID without one

  function automatic bit [10:0] tx_limit_hop(int i);
    return 11'h200 + 11'(37 * i);
  endfunction

  task automatic test_hop_limit_tx();
    bit [10:0] last;
    bit [10:0] extra;
    bit [47:0] a;
    last = tx_limit_hop(records - 1);
    extra = tx_limit_hop(records);

    // one ring through RINGS + 1 HopIDs, three credits each
    program_ring(0, 1, tx_limit_hop(0), 4'h3, 4'hb, 2);
    for (int i = 0; i < records; i++) begin
      set_hop(0, 1, tx_limit_hop(i), 4'h3, 4'hb);
      enable_ring(0, 1);
      grant(tx_limit_hop(i), 3);
      wait_cycles(100);
      check_credit(1, 3, $sformatf("with HopID %03h", tx_limit_hop(i)));
      disable_ring(0, 1);
      wait_idle(0, 1);
    end

    // no record for one more HopID, and its credit is dropped
    set_hop(0, 1, extra, 4'h3, 4'hb);
    enable_refused(0, 1, extra);
    check_credit(1, 3, "after the refused enable");
    grant(extra, 1);
    wait_returns(200);
    check_global(TX_CRD_DROP, "TX_CRD_DROP after a credit under the refused HopID", 1);

    // the last HopID kept its record
    set_hop(0, 1, last, 4'h3, 4'hb);
    enable_ring(0, 1);
    check_credit(1, 3, $sformatf("enabled again with HopID %03h", last));
    a = tx_frame(100, 0);
    post_tx(1, '{a}, '{100});
    wait_tx(last, 1, 3000);
    check_packet(last, 0, 4'hb, a, 100);
    check_writeback(0, 1, 0, 0, 1, 100);
    wait_head(0, 1, 1, 300);
    expect_tx_count(last, 1, "100-byte frame");
    check_credit(1, 2, "after the 100-byte frame");
    final_checks(0, 0, 1);
  endtask

  // a frame cut under a HopID while every transmit record is held

  task automatic test_hop_limit_cut();
    bit [10:0] h;
    bit [10:0] fresh;
    bit [47:0] a;
    bit [47:0] b;
    h = 11'h351;
    fresh = 11'h6c4;

    // ring 0 disabled after two packets of a 2000-byte frame
    program_ring(0, 0, h, 4'h4, 4'hc, 2);
    enable_ring(0, 0);
    grant(h, 2);
    a = tx_frame(2000, 0);
    post_tx(0, '{a}, '{2000});
    wait_tx(h, 2, 3000);
    wait_cycles(300);
    expect_tx_count(h, 2, "2000-byte frame on two credits");
    check_packet(h, 0, 4'h4, a, 256);
    check_packet(h, 1, 4'h4, a + 256, 256);
    disable_ring(0, 0);
    wait_idle(0, 0);

    // the other rings fill the remaining records
    for (int n = 1; n < rings; n++) begin
      program_ring(0, n, 11'h0a0 + 11'(41 * n), 4'h5, 4'hc, 2);
      enable_ring(0, n);
      grant(11'h0a0 + 41 * n, 1);
      wait_cycles(100);
      check_credit(n, 1, "after one credit");
      disable_ring(0, n);
      wait_idle(0, n);
    end

    // ring 0 takes the last record with a HopID of its own, and then has none for a new one
    set_hop(0, 0, 11'h0a0, 4'h4, 4'hc);
    enable_ring(0, 0);
    check_credit(0, 0, "with the last record");
    disable_ring(0, 0);
    wait_idle(0, 0);
    set_hop(0, 0, fresh, 4'h4, 4'hc);
    enable_refused(0, 0, fresh);
    check_credit(0, 0, "after the refused enable");

    // ring 1 takes the cut frame's HopID; both rings share EOF_PDF, so the closing packet's PDF is known
    set_hop(0, 1, h, 4'h5, 4'hc);
    enable_ring(0, 1);
    check_credit(1, 0, $sformatf("enabled with HopID %03h", h));
    grant(h, 3);
    b = tx_frame(300, 0);
    post_tx(1, '{b}, '{300});
    wait_tx(h, 5, 3000);
    check_writeback(0, 1, 0, 0, 1, 300);
    wait_cycles(200);
    check_closing(h, 2, 4'hc);
    check_packet(h, 3, 4'h5, b, 256);
    check_packet(h, 4, 4'hc, b + 256, 44);
    expect_tx_count(h, 5, "300-byte frame after the cut one");
    if (writebacks.exists(desc_addr(0, 0, 0)))
      fail("cut 2000-byte frame written back");
    final_checks(0, 0, 0);
  endtask

  // every receive record held, then a HopID without one

  function automatic bit [10:0] rx_limit_hop(int i);
    return 11'h150 + 11'(53 * i);
  endfunction

  task automatic test_hop_limit_rx();
    bit [10:0] last;
    bit [10:0] extra;
    byte unsigned f[$];
    byte unsigned g[$];
    longint start;
    int expected;
    int total;
    last = rx_limit_hop(records - 1);
    extra = rx_limit_hop(records);

    // one ring through RINGS + 1 HopIDs, one credit each
    program_ring(1, 0, rx_limit_hop(0), 4'h2, 4'ha, 2);
    for (int i = 0; i < records; i++) begin
      set_hop(1, 0, rx_limit_hop(i), 4'h2, 4'ha);
      enable_ring(1, 0);
      wait_held(rx_limit_hop(i), 300, $sformatf("receive ring 0 enabled with HopID %03h", rx_limit_hop(i)));
      wait_cycles(100);
      expect_granted(rx_limit_hop(i), 1, "first enable");
      disable_ring(1, 0);
      wait_idle(1, 0);
    end

    // no record and no credit for one more HopID
    set_hop(1, 0, extra, 4'h2, 4'ha);
    enable_refused(1, 0, extra);
    wait_cycles(300);
    expect_granted(extra, 0, "refused enable");

    // the last HopID kept its record, and the switch still holds its credit
    set_hop(1, 0, last, 4'h2, 4'ha);
    enable_ring(1, 0);
    wait_cycles(300);
    expect_granted(last, 1, "enabled again");
    expect_held(last, 1, "enabled again");

    // the second frame waits for the credit of the first one's drain
    post_rx(0, 3, 1000);
    random_bytes(f, 256);
    send_frame(last, 4'h2, 4'ha, f);
    random_bytes(g, 256);
    send_frame(last, 4'h2, 4'ha, g);
    check_rx_frame(0, 0, f);
    check_rx_frame(0, 1, g);
    start = cycle;
    while (rx_granted[last] < 3 && cycle - start < 1000)
      wait_cycles(8);
    wait_cycles(100);
    expect_granted(last, 3, "two frames drained");
    expect_held(last, 1, "two frames drained");

    // one credit per record and one per drained packet, nothing else
    total = 0;
    for (int h = 0; h < HOPS; h++) begin
      expected = 0;
      for (int i = 0; i < records; i++)
        if (h == rx_limit_hop(i))
          expected = 1;
      if (h == last)
        expected = 3;
      if (rx_granted[h] != expected)
        fail($sformatf("%0d receive credits granted under HopID %03h, expected %0d", rx_granted[h], h, expected));
      total += rx_granted[h];
    end
    if (total != records + 2)
      fail($sformatf("%0d receive credits granted in all, expected %0d", total, records + 2));
    final_checks(0, 0, 0);
  endtask

  // a frame cut on every transmit ring, its HopID then moved to the next ring

  task automatic test_cut_each_ring();
    bit [10:0] h;
    bit [47:0] a;
    bit [47:0] b;
    int next;
    for (int n = 0; n < rings; n++) begin
      h = 11'h500 + 11'(29 * n);
      next = (n + 1) % rings;

      // two packets of a 1000-byte frame, then a disable
      program_ring(0, n, h, 4'h3, 4'hd, 2);
      enable_ring(0, n);
      tx_auto[h] = 0;
      grant(h, 2);
      a = tx_frame(1000, 0);
      post_tx(n, '{a}, '{1000});
      wait_tx(h, 2, 3000);
      wait_cycles(200);
      expect_tx_count(h, 2, $sformatf("1000-byte frame of transmit ring %0d on two credits", n));
      check_packet(h, 0, 4'h3, a, 256);
      check_packet(h, 1, 4'h3, a + 256, 256);
      disable_ring(0, n);
      wait_idle(0, n);
      if (writebacks.exists(desc_addr(0, n, 0)))
        fail($sformatf("cut frame of transmit ring %0d written back", n));

      // the next ring takes the HopID with the same EOF_PDF and owes the closing packet
      program_ring(0, next, h, 4'h6, 4'hd, 2);
      enable_ring(0, next);
      check_credit(next, 0, $sformatf("enabled with the HopID of transmit ring %0d", n));
      tx_auto[h] = 1;
      grant(h, tx_kept[h]);
      tx_kept[h] = 0;
      b = tx_frame(300, 0);
      post_tx(next, '{b}, '{300});
      check_writeback(0, next, 0, 0, 1, 300);
      wait_cycles(100);
      check_closing(h, 2, 4'hd);
      check_packet(h, 3, 4'h6, b, 256);
      check_packet(h, 4, 4'hd, b + 256, 44);
      expect_tx_count(h, 5, $sformatf("300-byte frame of transmit ring %0d after the cut one", next));
      wait_returns(200);
      check_credit(next, 2, "after its frame");
      disable_ring(0, next);
      wait_idle(0, next);
    end
    final_checks(0, 0, 0);
  endtask

  // every receive ring disabled with descriptors on their way in

  task automatic test_rx_disable_fetch();
    bit [10:0] h;
    bit [47:0] dropped [$];
    byte unsigned f[$];
    longint asked;
    int first;
    for (int n = 0; n < rings; n++) begin
      h = 11'h180 + 11'(31 * n);
      program_ring(1, n, h, 4'h3, 4'hb, 2);
      enable_ring(1, n);
      wait_held(h, 300, $sformatf("receive ring %0d enabled", n));
      dropped.delete();

      // disables swept across the arrival of descriptor 0, one cycle of read latency at a time
      for (int step = 2; step <= 40; step++) begin
        read_latency = step;
        first = burst_lo.size();
        post_rx(n, 1, 512);
        dropped.push_back(rx_buffer[n][0]);
        wait_burst(desc_addr(1, n, 0), first, 300, $sformatf("fetch of receive ring %0d", n));
        disable_ring(1, n);
        wait_idle(1, n);
        enable_ring(1, n);
      end
      read_latency = 12;
      if (writebacks.exists(desc_addr(1, n, 0)))
        fail($sformatf("receive ring %0d descriptor 0 written back in the disables", n));

      // disable once the fetch of descriptors 0 and 1 is out, long before its data returns
      read_latency = 600;
      first = burst_lo.size();
      post_rx(n, 2, 512);
      dropped.push_back(rx_buffer[n][0]);
      dropped.push_back(rx_buffer[n][1]);
      wait_burst(desc_addr(1, n, 0), first, 300, $sformatf("fetch of receive ring %0d", n));
      asked = cycle;
      disable_ring(1, n);
      if (cycle - asked >= read_latency)
        fail($sformatf("disable of receive ring %0d took %0d cycles, so its fetch had returned", n,
                       cycle - asked));
      wait_idle(1, n);
      read_latency = 12;
      for (int k = 0; k < 2; k++)
        if (writebacks.exists(desc_addr(1, n, k)))
          fail($sformatf("receive ring %0d descriptor %0d written back after it was dropped", n, k));

      // descriptor 0 again with a buffer posted after the enable
      enable_ring(1, n);
      wait_head(1, n, 0, 100);
      post_rx(n, 2, 512);
      random_bytes(f, 300);
      send_frame(h, 4'h3, 4'hb, f);
      check_rx_frame(n, 0, f);
      wait_head(1, n, 1, 300);

      // descriptors already fetched at the disable
      post_rx(n, 3, 512);
      wait_cycles(300);
      for (int k = 1; k < 5; k++)
        dropped.push_back(rx_buffer[n][k]);
      disable_ring(1, n);
      wait_idle(1, n);
      enable_ring(1, n);
      wait_head(1, n, 0, 100);
      post_rx(n, 1, 512);
      random_bytes(f, 200);
      send_frame(h, 4'h3, 4'hb, f);
      check_rx_frame(n, 0, f);
      wait_head(1, n, 1, 300);
      for (int k = 1; k < 5; k++)
        if (status_of(1, n, k) != 0)
          fail($sformatf("receive ring %0d descriptor %0d has status %08h, dropped at a disable", n, k,
                         status_of(1, n, k)));
      foreach (dropped[i])
        if (touched(dropped[i], 512))
          fail($sformatf("receive ring %0d buffer at %012h of a dropped descriptor was read or written", n,
                         dropped[i]));
      expect_held(h, 1, $sformatf("receive ring %0d after its frames", n));
    end
    final_checks(0, 0, 0);
  endtask

  // every ring size, both directions: the ring index runs over the whole ring after the enable

  task automatic test_ring_sizes();
    bit [10:0] ht;
    bit [10:0] hr;
    bit [47:0] a;
    bit [47:0] frames[$];
    int lens[$];
    bit [31:0] v;
    bit err;
    byte unsigned f[$];
    int n;
    int s;
    int count;
    int first;
    int m;
    int len;
    bit used [2][MAX_RINGS];
    for (int c = 0; c <= 14; c++) begin
      n = c % rings;
      s = 4 << c;
      // past the end of the two smallest rings, six descriptors of the others
      count = c < 2 ? s + 2 : 6;
      ht = 11'h600 + 11'(19 * n);
      hr = 11'h300 + 11'(23 * n);

      // transmit: one-packet frames posted in groups of at most three
      program_ring(0, n, ht, 4'h1, 4'h9, c);
      rd(reg_addr(0, n, BASE_HI), v);
      if (v != {12'd0, 4'(c), ring_base[0][n][47:32]})
        fail($sformatf("transmit ring %0d BASE_HI reads %08h, written with SIZE %0d", n, v, c));
      enable_ring(0, n);
      if (!used[0][n]) begin
        tx_auto[ht] = 1;
        grant(ht, 2);
        used[0][n] = 1;
      end
      wait_cycles(40);
      check_credit(n, 2, $sformatf("enabled with SIZE %0d", c));
      first = tx_log[ht].size();
      for (int k = 0; k < count; k += 3) begin
        frames.delete();
        lens.delete();
        for (int j = k; j < count && j < k + 3; j++) begin
          len = range(1, 256);
          frames.push_back(tx_frame(len, j % 16));
          lens.push_back(len);
        end
        post_tx(n, frames, lens);
        foreach (frames[j]) begin
          check_writeback(0, n, k + j, 0, 1, lens[j]);
          wait_tx(ht, first + k + j + 1, 2000);
          check_packet(ht, first + k + j, 4'h9, frames[j], lens[j]);
        end
        wait_head(0, n, (k + frames.size()) % s, 300);
      end
      if (c < 14) begin
        apb(1, reg_addr(0, n, TAIL), 32'(s), v, err);
        if (!err)
          fail($sformatf("transmit ring %0d of SIZE %0d took TAIL %0d, expected PSLVERR", n, c, s));
        rd(reg_addr(0, n, TAIL), v);
        if (v != 32'(count % s))
          fail($sformatf("transmit ring %0d of SIZE %0d reads TAIL %0d after a refused TAIL, expected %0d", n, c,
                         v, count % s));
      end
      wait_returns(200);
      expect_tx_count(ht, first + count, $sformatf("transmit ring %0d of SIZE %0d", n, c));
      check_credit(n, 2, $sformatf("after the frames of SIZE %0d", c));
      disable_ring(0, n);
      wait_idle(0, n);

      // receive: one frame a buffer, then the last TAIL of the ring, then one more frame
      program_ring(1, n, hr, 4'h2, 4'ha, c);
      rd(reg_addr(1, n, BASE_HI), v);
      if (v != {12'd0, 4'(c), ring_base[1][n][47:32]})
        fail($sformatf("receive ring %0d BASE_HI reads %08h, written with SIZE %0d", n, v, c));
      enable_ring(1, n);
      if (!used[1][n]) begin
        wait_held(hr, 300, $sformatf("receive ring %0d enabled", n));
        used[1][n] = 1;
      end
      for (int k = 0; k < count; k++) begin
        post_rx(n, 1, 512);
        random_bytes(f, range(1, 500));
        send_frame(hr, 4'h2, 4'ha, f);
        check_rx_frame(n, k, f);
        wait_head(1, n, (k + 1) % s, 300);
      end

      // TAIL = size - 1 posts every free descriptor; the block may fetch five of them ahead
      m = (s - 1 - count % s + s) % s;
      for (int j = 0; j < m && j < 6; j++) begin
        a = alloc(512, 256);
        rx_buffer[n][count + j] = a;
        mem_write(desc_addr(1, n, count + j), descriptor(a, 512), '1);
      end
      ring_posted[1][n] += m;
      wr(reg_addr(1, n, TAIL), 32'(s - 1));
      rd(reg_addr(1, n, TAIL), v);
      if (v != 32'(s - 1))
        fail($sformatf("receive ring %0d of SIZE %0d reads TAIL %0d, written %0d", n, c, v, s - 1));
      if (c < 14) begin
        apb(1, reg_addr(1, n, TAIL), 32'(s), v, err);
        if (!err)
          fail($sformatf("receive ring %0d of SIZE %0d took TAIL %0d, expected PSLVERR", n, c, s));
        rd(reg_addr(1, n, TAIL), v);
        if (v != 32'(s - 1))
          fail($sformatf("receive ring %0d of SIZE %0d reads TAIL %0d after a refused TAIL, expected %0d", n, c,
                         v, s - 1));
      end
      if (m > 0) begin
        random_bytes(f, range(1, 500));
        send_frame(hr, 4'h2, 4'ha, f);
        check_rx_frame(n, count, f);
        wait_head(1, n, (count + 1) % s, 300);
      end
      disable_ring(1, n);
      wait_idle(1, n);
    end
    final_checks(0, 0, 0);
  endtask

  // receive alone with slow write responses

  task automatic test_slow_writes();
    int per_ring;
    int total;
    real figure;
    byte unsigned f[$];
    byte unsigned frames [MAX_RINGS][int][$];
    read_latency = latency;
    write_latency = latency;
    per_ring = (620 + rings - 1) / rings;
    total = per_ring * rings;
    for (int n = 0; n < rings; n++) begin
      program_ring(1, n, 11'h040 + 11'(17 * n), 4'h1, 4'h9, 4);
      enable_ring(1, n);
    end
    for (int n = 0; n < rings; n++)
      post_rx(n, 63, 2048);
    for (int n = 0; n < rings; n++)
      wait_held(11'h040 + 11'(17 * n), 500, $sformatf("receive ring %0d enabled", n));
    for (int k = 0; k < per_ring; k++)
      for (int n = 0; n < rings; n++) begin
        random_bytes(f, 256);
        frames[n][k] = f;
        send_frame(11'h040 + 11'(17 * n), 4'h1, 4'h9, f);
      end
    while (rx_headers.size() < total && cycle < watchdog_cycles - 2000)
      wait_cycles(64);
    if (rx_headers.size() < 501) begin
      fail($sformatf("only %0d receive packets accepted", rx_headers.size()));
      return;
    end
    figure = real'(rx_headers[500] - rx_headers[100]) / 400.0;
    $display("FIGURE rx_slow_write_packet_cycles_L%0d %.2f", latency, figure);
    if (late_reads > 0 || late_writes > 0)
      fail($sformatf("fabric missed its latency of %0d cycles on %0d reads and %0d writes", latency, late_reads,
                     late_writes));
    if (figure > 17.0)
      fail($sformatf("receive takes %.2f cycles per packet with responses after %0d cycles, limit 17.0", figure,
                     latency));
    for (int n = 0; n < rings; n++)
      for (int k = 0; k < per_ring; k++)
        check_rx_frame(n, k, frames[n][k]);
    check_global(RX_OVERRUN, "RX_OVERRUN", 0);
  endtask

  // throughput figures over header cycles

  function automatic real packet_cycles(const ref longint headers[$], input int first, input int last);
    return real'(headers[last] - headers[first]) / real'(last - first);
  endfunction

  function automatic void check_fabric();
    if (late_reads > 0 || late_writes > 0)
      fail($sformatf("fabric missed its latency of %0d cycles on %0d reads and %0d writes", latency, late_reads,
                     late_writes));
  endfunction

  task automatic check_tx_frames(int per_ring, int hop_base, bit [3:0] eof, bit [47:0] frames [MAX_RINGS][int]);
    for (int n = 0; n < rings; n++) begin
      wait_tx(hop_base + 23 * n, per_ring, 4000);
      expect_tx_count(hop_base + 23 * n, per_ring, $sformatf("transmit ring %0d", n));
      for (int k = 0; k < per_ring; k++) begin
        check_packet(hop_base + 23 * n, k, eof, frames[n][k], 256);
        check_writeback(0, n, k, 0, 1, 256);
      end
    end
    wait_returns(1000);
    for (int n = 0; n < rings; n++)
      check_credit(n, 16, "at the end");
  endtask

  // transmit alone with slow reads

  task automatic test_slow_reads();
    int per_ring;
    int total;
    real figure;
    real limit;
    bit [47:0] frames [MAX_RINGS][int];
    bit [47:0] addrs [$];
    int lens [$];
    limit = 17.0;
    read_latency = latency;
    write_latency = latency;
    per_ring = (620 + rings - 1) / rings;
    total = per_ring * rings;
    for (int n = 0; n < rings; n++) begin
      program_ring(0, n, 11'h400 + 11'(23 * n), 4'h2, 4'ha, 4);
      enable_ring(0, n);
      tx_auto[11'h400 + 23 * n] = 1;
      grant(11'h400 + 23 * n, 16);
    end
    for (int n = 0; n < rings; n++)
      for (int k = 0; k < per_ring; k++)
        frames[n][k] = tx_frame(256, 0);
    for (int n = 0; n < rings; n++) begin
      addrs.delete();
      lens.delete();
      for (int k = 0; k < per_ring; k++) begin
        addrs.push_back(frames[n][k]);
        lens.push_back(256);
      end
      post_tx(n, addrs, lens);
    end

    while (tx_headers.size() < total && cycle < watchdog_cycles - 4000)
      wait_cycles(64);
    if (tx_headers.size() < 501) begin
      fail($sformatf("only %0d transmit packets sent", tx_headers.size()));
      return;
    end
    figure = packet_cycles(tx_headers, 100, 500);
    $display("FIGURE tx_slow_read_packet_cycles_L%0d %.2f", latency, figure);
    check_fabric();
    if (figure > limit)
      fail($sformatf("transmit takes %.2f cycles per packet with responses after %0d cycles, limit %.1f", figure,
                     latency, limit));
    check_tx_frames(per_ring, 11'h400, 4'ha, frames);
  endtask

  // short frames in both directions at once

  task automatic test_short_frames_both();
    int per_ring;
    int total;
    real tx_figure;
    real rx_figure;
    real limit;
    byte unsigned f[$];
    byte unsigned rx_frames [MAX_RINGS][int][$];
    bit [47:0] tx_frames [MAX_RINGS][int];
    bit [47:0] addrs [$];
    int lens [$];
    limit = 18.1;
    latency = 96;
    read_latency = latency;
    write_latency = latency;
    per_ring = (1220 + rings - 1) / rings;
    total = per_ring * rings;

    // receive rings with one buffer per frame
    for (int n = 0; n < rings; n++) begin
      program_ring(1, n, 11'h040 + 11'(17 * n), 4'h1, 4'h9, 5);
      enable_ring(1, n);
    end
    for (int n = 0; n < rings; n++)
      post_rx(n, per_ring, 256);

    // transmit rings on sixteen credits each
    for (int n = 0; n < rings; n++) begin
      program_ring(0, n, 11'h400 + 11'(23 * n), 4'h2, 4'ha, 5);
      enable_ring(0, n);
      tx_auto[11'h400 + 23 * n] = 1;
      grant(11'h400 + 23 * n, 16);
    end
    for (int n = 0; n < rings; n++)
      wait_held(11'h040 + 11'(17 * n), 500, $sformatf("receive ring %0d enabled", n));

    // both directions start within a few hundred cycles
    for (int n = 0; n < rings; n++)
      for (int k = 0; k < per_ring; k++) begin
        tx_frames[n][k] = tx_frame(256, 0);
        random_bytes(f, 256);
        rx_frames[n][k] = f;
      end
    for (int n = 0; n < rings; n++) begin
      addrs.delete();
      lens.delete();
      for (int k = 0; k < per_ring; k++) begin
        addrs.push_back(tx_frames[n][k]);
        lens.push_back(256);
      end
      post_tx(n, addrs, lens);
    end
    for (int k = 0; k < per_ring; k++)
      for (int n = 0; n < rings; n++)
        send_frame(11'h040 + 11'(17 * n), 4'h1, 4'h9, rx_frames[n][k]);

    while ((tx_headers.size() < total || rx_headers.size() < total) && cycle < watchdog_cycles - 4000)
      wait_cycles(64);
    if (tx_headers.size() < 1101 || rx_headers.size() < 1101) begin
      fail($sformatf("only %0d transmit and %0d receive packets passed", tx_headers.size(), rx_headers.size()));
      return;
    end
    tx_figure = packet_cycles(tx_headers, 100, 1100);
    rx_figure = packet_cycles(rx_headers, 100, 1100);
    $display("FIGURE short_frames_both_tx_packet_cycles %.2f", tx_figure);
    $display("FIGURE short_frames_both_rx_packet_cycles %.2f", rx_figure);
    check_fabric();

    // a window that reaches past the other direction's traffic measures one direction alone
    if (tx_headers[1100] > rx_headers[total - 1] || rx_headers[1100] > tx_headers[total - 1] ||
        tx_headers[100] < rx_headers[0] || rx_headers[100] < tx_headers[0])
      fail($sformatf("windows not covered by both directions: transmit %0d to %0d, receive %0d to %0d",
                     tx_headers[100], tx_headers[1100], rx_headers[100], rx_headers[1100]));
    if (tx_figure > limit)
      fail($sformatf("transmit takes %.2f cycles per packet with both directions busy, limit %.1f", tx_figure,
                     limit));
    if (rx_figure > limit)
      fail($sformatf("receive takes %.2f cycles per packet with both directions busy, limit %.1f", rx_figure,
                     limit));

    check_tx_frames(per_ring, 11'h400, 4'ha, tx_frames);
    for (int n = 0; n < rings; n++)
      for (int k = 0; k < per_ring; k++)
        check_rx_frame(n, k, rx_frames[n][k]);
    check_global(RX_OVERRUN, "RX_OVERRUN", 0);
  endtask

  initial begin
    bit [31:0] v;
    if (!$value$plusargs("test=%s", test))
      test = "rx_credits";
    if (!$value$plusargs("latency=%d", latency))
      latency = 60;
    keep_going = $test$plusargs("keep_going");
    $display("test %s", test);

    #3ns;
    wait_cycles(10);
    #0.7ns presetn = 1;
    wait_cycles(6);
    #0.3ns rst_n = 1;
    wait_cycles(20);
    rd(12'h404, v);
    rings = v[4:0];
    if (rings < 5 || rings > MAX_RINGS) begin
      fail($sformatf("CONFIG reads %08h", v));
      rings = 12;
    end
    records = rings + 1;
    $display("%0d rings each way", rings);

    case (test)
      "rx_credits": test_rx_credits();
      "tx_credits": test_tx_credits();
      "cut_frames": test_cut_frames();
      "hop_limit_tx": test_hop_limit_tx();
      "hop_limit_cut": test_hop_limit_cut();
      "hop_limit_rx": test_hop_limit_rx();
      "cut_each_ring": begin
        watchdog_cycles = 150000;
        test_cut_each_ring();
      end
      "rx_disable_fetch": begin
        watchdog_cycles = 500000;
        test_rx_disable_fetch();
      end
      "ring_sizes": begin
        watchdog_cycles = 200000;
        test_ring_sizes();
      end
      "slow_writes": begin
        watchdog_cycles = 40000;
        test_slow_writes();
      end
      "slow_reads": begin
        watchdog_cycles = 40000;
        test_slow_reads();
      end
      "short_frames_both": begin
        watchdog_cycles = 50000;
        test_short_frames_both();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(4);
    if (errors == 0) begin
      $display("test %s done in %0d cycles", test, cycle);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish;
  end

endmodule
