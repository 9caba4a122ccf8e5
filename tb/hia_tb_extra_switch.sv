`timescale 1ns/1ps

module hia_tb_extra_switch
  import hia_extra::*;
(
  input                clk,
  input                rst_n,

  input                tx_valid,
  output logic         tx_ready,
  input        [127:0] tx_data,
  input                tx_last,
  output logic         tx_crd_valid,
  output logic [10:0]  tx_crd_hopid,

  output logic         rx_valid,
  input                rx_ready,
  output logic [127:0] rx_data,
  output logic         rx_last,
  input                rx_crd_valid,
  input        [10:0]  rx_crd_hopid
);

  packet_c tx_cur;
  int tx_beat;
  int tx_beats;
  packet_c rx_cur;
  int rx_beat;
  int rx_turn;
  int settle;

  initial begin
    tx_ready = 0;
    tx_crd_valid = 0;
    tx_crd_hopid = 0;
    rx_valid = 0;
    rx_data = 0;
    rx_last = 0;
    tx_cur = null;
    rx_cur = null;
    rx_turn = 0;
    settle = 0;
    for (int h = 0; h < HOPS; h++) begin
      forward[h] = -1;
      rx_held[h] = 0;
      tx_granted[h] = 0;
      tx_received[h] = 0;
      tx_auto[h] = 0;
      tx_kept[h] = 0;
    end
  end

  function automatic void packet_done(packet_c p);
    packet_c copy;
    int h;
    h = p.hop;
    tx_log[h].push_back(p);
    if (tx_auto[h])
      grant(h, 1, range(2, 10));
    else
      tx_kept[h]++;
    if (forward[h] >= 0) begin
      copy = new();
      copy.hop = 11'(forward[h]);
      copy.pdf = p.pdf;
      copy.len = p.len;
      copy.data = new[p.len];
      for (int i = 0; i < p.len; i++)
        copy.data[i] = p.data[i];
      rx_queue[forward[h]].push_back(copy);
      use_rx_hop(forward[h]);
    end
  endfunction

  task automatic transmit_side();
    bit [31:0] header;
    int h;
    if (tx_valid === 1'b1 && tx_ready) begin
      if (tx_cur == null) begin
        header = tx_data[31:0];
        if (tx_data[127:32] != 0 || header[27])
          fail($sformatf("transmit header beat %032h has bits set outside the header", tx_data));
        if (header[7:0] != hec8(header[31:8]))
          fail($sformatf("transmit header %08h has HEC %02h, expected %02h", header, header[7:0],
                         hec8(header[31:8])));
        if (tx_last)
          fail("sw_tx_last on a header beat");
        tx_headers.push_back(cycle);
        tx_cur = new();
        tx_cur.pdf = header[31:28];
        tx_cur.hop = header[26:16];
        tx_cur.len = header[15:8] == 0 ? 256 : int'(header[15:8]);
        tx_beats = (tx_cur.len + 15) / 16;
        tx_cur.data = new[16 * tx_beats];
        tx_beat = 0;
        h = tx_cur.hop;
        tx_received[h]++;
        if (tx_received[h] > tx_granted[h])
          fail($sformatf("transmit packet %0d on HopID %03h with only %0d credits granted", tx_received[h], h,
                         tx_granted[h]));
      end else begin
        for (int i = 0; i < 16; i++)
          tx_cur.data[16 * tx_beat + i] = tx_data[8*i +: 8];
        tx_beat++;
        if (tx_last !== (tx_beat == tx_beats))
          fail($sformatf("sw_tx_last %0d on payload beat %0d of %0d", tx_last, tx_beat, tx_beats));
        if (tx_beat == tx_beats) begin
          packet_done(tx_cur);
          tx_cur = null;
        end
      end
    end else if (tx_cur != null && tx_valid !== 1'b1)
      fail("sw_tx_valid dropped inside a packet");
    tx_ready <= 1;

    // credits, at most one a cycle
    tx_crd_valid <= 0;
    foreach (tx_due[i])
      if (tx_due[i] <= cycle) begin
        h = tx_due_hop[i];
        tx_granted[h]++;
        tx_crd_valid <= 1;
        tx_crd_hopid <= 11'(h);
        tx_due.delete(i);
        tx_due_hop.delete(i);
        break;
      end
  endtask

  task automatic receive_side();
    int h;
    if (rx_crd_valid === 1'b1) begin
      h = rx_crd_hopid;
      rx_held[h]++;
      if (rx_held[h] > 1)
        fail($sformatf("switch holds %0d receive credits under HopID %03h, staging takes one", rx_held[h], h));
    end
    if (rx_valid && rx_ready === 1'b1) begin
      if (rx_beat == 0)
        rx_headers.push_back(cycle);
      rx_beat++;
      if (rx_beat > (rx_cur.len + 15) / 16)
        rx_cur = null;
    end
    if (rx_valid && rx_ready !== 1'b1)
      return;

    // a packet leaves only on a credit that the switch holds
    if (rx_cur == null)
      for (int k = 0; k < rx_hops.size(); k++) begin
        rx_turn = (rx_turn + 1) % rx_hops.size();
        h = rx_hops[rx_turn];
        if (rx_held[h] > 0 && rx_queue[h].size() > 0) begin
          rx_cur = rx_queue[h].pop_front();
          rx_held[h]--;
          rx_beat = 0;
          break;
        end
      end
    if (rx_cur == null) begin
      rx_valid <= 0;
      rx_last <= 0;
    end else if (rx_beat == 0) begin
      bit [23:0] fields;
      fields = {rx_cur.pdf, 1'b0, rx_cur.hop, 8'(rx_cur.len)};
      rx_valid <= 1;
      rx_last <= 0;
      rx_data <= {96'd0, fields, hec8(fields)};
    end else begin
      bit [127:0] beat;
      beat = 0;
      for (int i = 0; i < 16; i++)
        if (16 * (rx_beat - 1) + i < rx_cur.len)
          beat[8*i +: 8] = rx_cur.data[16 * (rx_beat - 1) + i];
      rx_valid <= 1;
      rx_last <= rx_beat == (rx_cur.len + 15) / 16;
      rx_data <= beat;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ready <= 0;
      tx_crd_valid <= 0;
      rx_valid <= 0;
      rx_last <= 0;
      tx_cur = null;
      rx_cur = null;
      settle = 0;
    end else begin
      if (settle < 16)
        settle++;
      else if (rx_ready !== 1'b1)
        fail("sw_rx_ready low outside reset");
      transmit_side();
      receive_side();
    end
  end

endmodule
