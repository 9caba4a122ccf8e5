`timescale 1ns/1ps

package hia_extra;

  localparam int HOPS = 2048;
  localparam int MAX_RINGS = 16;

  longint cycle = 0;
  int errors = 0;
  bit keep_going = 0;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", msg, cycle);
  endfunction

  // random numbers

  bit [31:0] state = 32'h6d2b_79f5;

  function automatic bit [31:0] rnd();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit [7:0] hec8(bit [23:0] v);
    bit [7:0] c;
    c = 0;
    for (int i = 23; i >= 0; i--) begin
      if (c[7] ^ v[i])
        c = {c[6:0], 1'b0} ^ 8'h07;
      else
        c = {c[6:0], 1'b0};
    end
    return c;
  endfunction

  // sparse memory of 16-byte lines

  bit [127:0] mem [bit [43:0]];

  function automatic bit [127:0] mem_read(bit [47:0] addr);
    if (mem.exists(addr[47:4]))
      return mem[addr[47:4]];
    return {4{~addr[47:16]}};
  endfunction

  function automatic void mem_write(bit [47:0] addr, bit [127:0] data, bit [15:0] strb);
    bit [127:0] line;
    line = mem_read(addr);
    for (int i = 0; i < 16; i++)
      if (strb[i])
        line[8*i +: 8] = data[8*i +: 8];
    mem[addr[47:4]] = line;
  endfunction

  function automatic byte unsigned mem_byte(bit [47:0] addr);
    bit [127:0] line;
    line = mem_read(addr);
    return line[8*addr[3:0] +: 8];
  endfunction

  function automatic void mem_set_byte(bit [47:0] addr, byte unsigned b);
    bit [127:0] line;
    line = 0;
    line[8*addr[3:0] +: 8] = b;
    mem_write(addr, line, 16'(1) << addr[3:0]);
  endfunction

  bit [47:0] heap = 48'h0001_0000_0000;

  function automatic bit [47:0] alloc(int len, int align);
    bit [47:0] a;
    a = (heap + 48'(align - 1)) & ~48'(align - 1);
    heap = a + 48'(len) + 48'd64;
    return a;
  endfunction

  // axi fabric

  int read_latency = 12;
  int write_latency = 12;
  bit [47:0] read_err_lo = 0;
  bit [47:0] read_err_hi = 0;
  bit [47:0] fetch_err_lo = 0;
  bit [47:0] fetch_err_hi = 0;
  int writebacks [bit [47:0]];
  int late_reads = 0;
  int late_writes = 0;

  // packets on either stream

  class packet_c;
    bit [3:0] pdf;
    bit [10:0] hop;
    int len;
    byte unsigned data[];
  endclass

  // switch, receive stream: credits it holds and packets it has to send, per HopID
  int rx_held [HOPS];
  packet_c rx_queue [HOPS][$];
  int rx_hops[$];
  longint rx_headers[$];

  // switch, transmit stream
  int tx_granted [HOPS];
  int tx_received [HOPS];
  bit tx_auto [HOPS];
  int tx_kept [HOPS];
  int forward [HOPS];
  packet_c tx_log [HOPS][$];
  longint tx_due[$];
  int tx_due_hop[$];
  longint tx_headers[$];

  function automatic void use_rx_hop(int h);
    foreach (rx_hops[i])
      if (rx_hops[i] == h)
        return;
    rx_hops.push_back(h);
  endfunction

  function automatic void grant(int h, int n, int delay = 0);
    for (int i = 0; i < n; i++) begin
      tx_due.push_back(cycle + delay);
      tx_due_hop.push_back(h);
    end
  endfunction

  function automatic void send_rx(int h, bit [3:0] pdf, const ref byte unsigned data[], input int from, input int len);
    packet_c p;
    p = new();
    p.hop = 11'(h);
    p.pdf = pdf;
    p.len = len;
    p.data = new[len];
    for (int i = 0; i < len; i++)
      p.data[i] = data[from + i];
    rx_queue[h].push_back(p);
    use_rx_hop(h);
  endfunction

endpackage
