// Stage-group model for the eight ports

`timescale 1ns / 1ps

module tcu_stage_groups
  import tcu_tb_pkg::*;
(
  output logic [7:0] rtn_ok,
  output logic [7:0][127:0] rtn_data
);

  typedef struct {
    int due;
    int group;
    bit ok;
    logic [127:0] data;
  } response_t;

  // Visible image and the two pending sets, each holding whole-entry values
  logic [127:0] visible [logic [20:0]];
  logic [127:0] pending0 [logic [20:0]];
  logic [127:0] pending1 [logic [20:0]];
  longint unsigned order0 [logic [20:0]];
  longint unsigned order1 [logic [20:0]];
  longint unsigned operations;

  // Image before the last version change, for packets that carry the previous version
  logic [127:0] previous [logic [20:0]];
  int flips;

  response_t responses[$];
  int latency;
  logic [31:0] noise;

  initial begin
    operations = 0;
    flips = 0;
    latency = 4;
    noise = 32'h1234_5679;
    rtn_ok = '0;
    rtn_data = '0;
  end

  function automatic logic [127:0] visible_value(logic [20:0] key);
    if (visible.exists(key)) begin
      return visible[key];
    end
    return initial_value(key);
  endfunction

  // Latest value: newest pending operation on the entry in either set, else the visible image
  function automatic logic [127:0] latest(logic [20:0] key);
    bit in0;
    bit in1;
    in0 = pending0.exists(key);
    in1 = pending1.exists(key);
    if (in0 && in1) begin
      if (order0[key] > order1[key]) begin
        return pending0[key];
      end
      return pending1[key];
    end
    if (in0) begin
      return pending0[key];
    end
    if (in1) begin
      return pending1[key];
    end
    return visible_value(key);
  endfunction

  // Take an operation off a port; returns the accept bit and the entry before it
  function automatic void operate(int group, logic [1:0] kind, logic [20:0] key, bit ver, logic [15:0] mask,
                                  logic [127:0] data, int cycle, output bit ok, output logic [127:0] base);
    logic [127:0] value;
    base = latest(key);
    if (kind == OP_WRITE) begin
      ok = !(mask[15] && data[127:120] == REJECT_MARK);
      value = merge(base, data, mask);
    end else begin
      ok = data[127:120] != FATAL_MARK;
      value = data;
    end
    if (ok) begin
      operations++;
      if (ver) begin
        pending1[key] = value;
        order1[key] = operations;
      end else begin
        pending0[key] = value;
        order0[key] = operations;
      end
    end
    responses.push_back('{due: cycle + latency, group: group, ok: ok, data: base});
  endfunction

  // Apply the pending set of the new version in arrival order; the last value on an entry wins
  function automatic void flip(bit to_version);
    previous.delete();
    if (to_version) begin
      foreach (pending1[key]) begin
        previous[key] = visible_value(key);
        visible[key] = pending1[key];
      end
      pending1.delete();
      order1.delete();
    end else begin
      foreach (pending0[key]) begin
        previous[key] = visible_value(key);
        visible[key] = pending0[key];
      end
      pending0.delete();
      order0.delete();
    end
    flips++;
  endfunction

  // Lookup of a packet that entered at flip count entry_flips; returns 0 once its image is gone
  function automatic bit packet_read(logic [20:0] key, int entry_flips, output logic [127:0] value);
    if (flips == entry_flips) begin
      value = visible_value(key);
      return 1'b1;
    end
    if (flips == entry_flips + 1) begin
      if (previous.exists(key)) begin
        value = previous[key];
      end else begin
        value = visible_value(key);
      end
      return 1'b1;
    end
    value = '0;
    return 1'b0;
  endfunction

  // Pending sets are emptied by the chip's reset controller while rst_n is asserted
  function automatic void reset();
    pending0.delete();
    pending1.delete();
    order0.delete();
    order1.delete();
    responses.delete();
  endfunction

  function automatic int pending_count();
    return pending0.num() + pending1.num();
  endfunction

  function automatic void set_latency(int cycles);
    latency = cycles;
  endfunction

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // Drive the return buses for this cycle; outside a response they carry noise
  function automatic bit drive(int cycle, output int group);
    bit answered;
    logic [31:0] word;
    word = next_noise();
    for (int g = 0; g < 8; g++) begin
      rtn_ok[g] = word[g];
      rtn_data[g] = {word, ~word, {word[15:0], word[31:16]}, word ^ 32'h5A5A_A5A5} ^ {4{32'(g)}};
    end
    answered = 1'b0;
    group = 0;
    if (responses.size() > 0) begin
      if (responses[0].due < cycle) begin
        bench_fail("stage model missed a response slot");
      end
      if (responses[0].due == cycle) begin
        group = responses[0].group;
        rtn_ok[group] = responses[0].ok;
        rtn_data[group] = responses[0].data;
        void'(responses.pop_front());
        answered = 1'b1;
      end
    end
    return answered;
  endfunction

endmodule
