`timescale 1ns/1ps

module hia_tb_extra_axi
  import hia_extra::*;
(
  input                clk,
  input                rst_n,

  input        [3:0]   awid,
  input        [47:0]  awaddr,
  input        [7:0]   awlen,
  input        [2:0]   awsize,
  input                awvalid,
  output logic         awready,
  input        [127:0] wdata,
  input        [15:0]  wstrb,
  input                wlast,
  input                wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input                bready,
  input        [3:0]   arid,
  input        [47:0]  araddr,
  input        [7:0]   arlen,
  input        [2:0]   arsize,
  input                arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input                rready
);

  class burst_c;
    bit [3:0] id;
    bit [47:0] addr;
    int len;
    int beat;
    longint due;
  endclass

  class beat_c;
    bit [127:0] data;
    bit [15:0] strb;
    bit last;
  endclass

  burst_c reads[$];
  burst_c writes[$];
  burst_c responses[$];
  beat_c beats[$];
  longint ends[$];
  longint read_free;
  longint response_free;
  int settle;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    read_free = 0;
    response_free = 0;
    settle = 0;
  end

  function automatic void check_request(string channel, bit [3:0] id, bit [47:0] addr, bit [7:0] len,
                                        bit [2:0] size);
    if (id > 1 || size != 3'd4 || addr[3:0] != 0 || len > 15)
      fail($sformatf("%s request id %0d address %012h len %0d size %0d", channel, id, addr, len, size));
  endfunction

  // pair write bursts with their data, which may come ahead of the request
  function automatic void take_writes();
    burst_c b;
    beat_c d;
    int count;
    while (writes.size() > 0 && ends.size() > 0) begin
      b = writes.pop_front();
      count = 0;
      do begin
        d = beats.pop_front();
        mem_write(b.addr + 48'(16 * count), d.data, d.strb);
        count++;
      end while (!d.last);
      if (count != b.len + 1)
        fail($sformatf("write burst at %012h has %0d beats, AWLEN %0d", b.addr, count, b.len));
      if (b.id == 1) begin
        if (!writebacks.exists(b.addr))
          writebacks[b.addr] = 0;
        writebacks[b.addr]++;
      end
      b.due = ends.pop_front() + write_latency;
      if (b.due <= cycle) begin
        late_writes++;
        b.due = cycle + 1;
      end
      if (b.due < response_free) begin
        late_writes++;
        b.due = response_free;
      end
      response_free = b.due + 1;
      responses.push_back(b);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      reads.delete();
      writes.delete();
      responses.delete();
      beats.delete();
      ends.delete();
      settle = 0;
    end else begin
      burst_c b;
      beat_c d;

      if (settle < 16)
        settle++;
      else if (rready !== 1'b1 || bready !== 1'b1)
        fail("axi_rready or axi_bready low outside reset");

      // read requests: the burst starts exactly read_latency cycles after its handshake
      if (arvalid === 1'b1 && arready) begin
        check_request("AR", arid, araddr, arlen, arsize);
        b = new();
        b.id = arid;
        b.addr = araddr;
        b.len = arlen;
        b.due = cycle + read_latency;
        if (b.due < read_free) begin
          late_reads++;
          b.due = read_free;
        end
        read_free = b.due + b.len + 1;
        reads.push_back(b);
      end

      // read data
      if (rvalid && rready === 1'b1) begin
        b = reads[0];
        b.beat++;
        if (b.beat > b.len)
          void'(reads.pop_front());
      end
      if (reads.size() > 0 && reads[0].due <= cycle + 1) begin
        bit [47:0] a;
        b = reads[0];
        a = b.addr + 48'(16 * b.beat);
        rvalid <= 1;
        rid <= b.id;
        rlast <= b.beat == b.len;
        if (b.id == 1 && a >= read_err_lo && a < read_err_hi || b.id == 0 && a >= fetch_err_lo && a < fetch_err_hi) begin
          rresp <= 2'b10;
          rdata <= {4{rnd()}};
        end else begin
          rresp <= 2'b00;
          rdata <= mem_read(a);
        end
      end else begin
        rvalid <= 0;
        rlast <= 0;
      end

      // the next handshake must leave the read data channel free at its start
      arready <= cycle + 1 + read_latency >= read_free;

      // write requests and data
      if (awvalid === 1'b1 && awready) begin
        check_request("AW", awid, awaddr, awlen, awsize);
        b = new();
        b.id = awid;
        b.addr = awaddr;
        b.len = awlen;
        writes.push_back(b);
      end
      if (wvalid === 1'b1 && wready) begin
        d = new();
        d.data = wdata;
        d.strb = wstrb;
        d.last = wlast;
        beats.push_back(d);
        if (wlast)
          ends.push_back(cycle);
      end
      take_writes();

      // write responses, exactly write_latency cycles after the last beat
      if (bvalid && bready === 1'b1)
        void'(responses.pop_front());
      if (responses.size() > 0 && responses[0].due <= cycle + 1) begin
        bvalid <= 1;
        bid <= responses[0].id;
        bresp <= 0;
      end else
        bvalid <= 0;

      awready <= 1;
      wready <= 1;
    end
  end

endmodule
