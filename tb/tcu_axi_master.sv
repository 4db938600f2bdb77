// AXI4-Lite master on the divided clock

`timescale 1ns / 1ps

module tcu_axi_master (
  output logic aresetn,
  output logic awvalid,
  input  logic awready,
  output logic [11:0] awaddr,
  output logic [2:0] awprot,
  output logic wvalid,
  input  logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic arvalid,
  input  logic arready,
  output logic [11:0] araddr,
  output logic [2:0] arprot,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp
);

  typedef enum int {IDLE, WRITE, READ, RESET, RELEASE} state_t;

  state_t state;
  bit address_left;
  bit data_left;
  bit response_phase;
  int reset_cycles;
  int reset_age;
  logic [11:0] read_address;
  logic [11:0] poison_address;
  logic [31:0] poison_data;

  // Back-pressure on the response channels, in percent of clk_axi cycles
  int pressure;
  logic [31:0] pressure_noise;
  bit read_waiting;
  logic [31:0] read_held;
  logic [1:0] read_resp_held;
  bit write_waiting;
  logic [1:0] write_resp_held;

  // Results of the last transfer
  bit done;
  logic [1:0] response;
  logic [31:0] read_data;
  int address_cycle;
  int data_cycle;
  int release_cycle;
  string error;

  initial begin
    state = IDLE;
    done = 1'b0;
    error = "";
    aresetn = 1'b0;
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b1;
    response = '0;
    read_data = '0;
    address_cycle = 0;
    data_cycle = 0;
    release_cycle = 0;
    pressure = 0;
    pressure_noise = 32'h2545_F491;
    read_waiting = 1'b0;
    write_waiting = 1'b0;
  end

  function automatic void start_write(logic [11:0] address, logic [31:0] data);
    state = WRITE;
    done = 1'b0;
    address_left = 1'b1;
    data_left = 1'b1;
    response_phase = 1'b0;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
  endfunction

  function automatic void start_read(logic [11:0] address);
    state = READ;
    done = 1'b0;
    address_left = 1'b1;
    response_phase = 1'b0;
    araddr = address;
  endfunction

  // Reset the interface alone; a poison write is offered while ready is low, a read right at release
  function automatic void start_reset(int cycles, logic [11:0] address, logic [11:0] poison_to,
                                      logic [31:0] poison_value);
    state = RESET;
    done = 1'b0;
    reset_cycles = cycles;
    reset_age = 0;
    read_address = address;
    poison_address = poison_to;
    poison_data = poison_value;
  endfunction

  function automatic void start_release();
    state = RELEASE;
    done = 1'b0;
  endfunction

  function automatic void fail(string reason);
    if (error == "") begin
      error = reason;
    end
  endfunction

  function automatic bit stall();
    pressure_noise = pressure_noise ^ (pressure_noise << 13);
    pressure_noise = pressure_noise ^ (pressure_noise >> 17);
    pressure_noise = pressure_noise ^ (pressure_noise << 5);
    return int'(pressure_noise % 100) < pressure;
  endfunction

  // A response offered and not taken must stay, unchanged, until it is taken
  function automatic void check_held();
    if (read_waiting) begin
      if (!rvalid) begin
        fail("RVALID fell before RREADY took the read data");
      end else if (rdata != read_held || rresp != read_resp_held) begin
        fail($sformatf("read data changed from %h to %h while RVALID waited for RREADY", read_held, rdata));
      end
    end
    if (write_waiting) begin
      if (!bvalid) begin
        fail("BVALID fell before BREADY took the write response");
      end else if (bresp != write_resp_held) begin
        fail("write response changed while BVALID waited for BREADY");
      end
    end
  endfunction

  // One clk_axi cycle: drive for the coming edge, with handshakes judged on this cycle's ready
  function automatic void step(int cycle);
    if (aresetn) begin
      check_held();
    end
    rready = 1'b1;
    bready = 1'b1;
    if (aresetn && state != RESET && pressure > 0) begin
      rready = !stall();
      bready = !stall();
    end
    if (aresetn && state != WRITE && bvalid) begin
      fail("BVALID without a write in progress");
    end
    if (aresetn && state != READ && rvalid) begin
      fail("RVALID without a read in progress");
    end
    case (state)
      WRITE: begin
        if (response_phase) begin
          awvalid = 1'b0;
          wvalid = 1'b0;
          if (bvalid && bready) begin
            response = bresp;
            state = IDLE;
            done = 1'b1;
          end
        end else begin
          awvalid = address_left;
          wvalid = data_left;
          if (address_left && awready) begin
            address_left = 1'b0;
            address_cycle = cycle;
          end
          if (data_left && wready) begin
            data_left = 1'b0;
            data_cycle = cycle;
          end
          response_phase = !address_left && !data_left;
          if (bvalid) begin
            fail("BVALID before the write handshakes completed");
          end
        end
      end
      READ: begin
        if (response_phase) begin
          arvalid = 1'b0;
          if (rvalid && rready) begin
            response = rresp;
            read_data = rdata;
            state = IDLE;
            done = 1'b1;
          end
        end else begin
          arvalid = 1'b1;
          if (arready) begin
            address_left = 1'b0;
            address_cycle = cycle;
            response_phase = 1'b1;
          end
          if (rvalid) begin
            fail("RVALID before the read address handshake");
          end
        end
      end
      RESET: begin
        aresetn = 1'b0;
        reset_age++;
        if (reset_age >= 3 && (awready || wready || arready || bvalid || rvalid)) begin
          fail("AXI4-Lite ready or valid output high while s_axi_aresetn is low");
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        if (reset_age >= 2 && !awready && !wready) begin
          awvalid = 1'b1;
          wvalid = 1'b1;
          awaddr = poison_address;
          wdata = poison_data;
          wstrb = 4'hF;
        end
        if (reset_age >= reset_cycles) begin
          aresetn = 1'b1;
          release_cycle = cycle;
          awvalid = 1'b0;
          wvalid = 1'b0;
          start_read(read_address);
          arvalid = 1'b1;
        end
      end
      RELEASE: begin
        aresetn = 1'b1;
        release_cycle = cycle;
        state = IDLE;
        done = 1'b1;
      end
      default: begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
      end
    endcase
    read_waiting = aresetn && rvalid && !rready;
    read_held = rdata;
    read_resp_held = rresp;
    write_waiting = aresetn && bvalid && !bready;
    write_resp_held = bresp;
  endfunction

endmodule
