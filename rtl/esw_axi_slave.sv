// AXI4-Lite slave, one transaction at a time, onto the internal register bus.
module esw_axi_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        bus_request,        // one-cycle pulse, fields held until bus_acknowledge
  output logic        bus_write,
  output logic [11:0] bus_address,
  output logic [31:0] bus_write_data,
  output logic        bus_write_enable,   // some write strobe set
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_response
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    BUS_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   read_turn;             // a read waiting together with a write goes first next time

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      read_turn <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= 2'b00;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
      bus_write_enable <= 1'b0;
    end else begin
      bus_request <= 1'b0;
      case (state)

        // ARBITRATION
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid && !(s_axi_arvalid && read_turn)) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            read_turn <= s_axi_arvalid;
            state <= WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            read_turn <= 1'b0;
            state <= READ_ACCEPT;
          end
        end

        // ADDRESS AND DATA HANDSHAKE
        // A master that is reset drops its valids without a handshake, and the offer is then forgotten.
        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (s_axi_awvalid && s_axi_wvalid) begin
            bus_request <= 1'b1;
            bus_write <= 1'b1;
            bus_address <= s_axi_awaddr;
            bus_write_data <= s_axi_wdata;
            bus_write_enable <= s_axi_wstrb != 4'b0000;
            state <= BUS_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (s_axi_arvalid) begin
            bus_request <= 1'b1;
            bus_write <= 1'b0;
            bus_address <= s_axi_araddr;
            bus_write_enable <= 1'b0;
            state <= BUS_WAIT;
          end else begin
            state <= IDLE;
          end
        end

        // REGISTER ACCESS
        BUS_WAIT: begin
          if (bus_acknowledge) begin
            if (bus_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= bus_response;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata <= bus_read_data;
              s_axi_rresp <= bus_response;
              state <= READ_RESPONSE;
            end
          end
        end

        // RESPONSE HANDSHAKE
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A valid stays high until its handshake, so the valids seen in IDLE are still high when ready is, unless the
  // master was reset in between and dropped them all.
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) state == WRITE_ACCEPT |-> s_axi_awvalid == s_axi_wvalid);

  // Register accesses start only from a handshake. These checks have no disable, because the slave's own reset
  // takes effect one edge after a reset master's valids are seen low, and would hide the access they look for.
  assert property (@(posedge clock)
    reset_n === 1'b1 && state == WRITE_ACCEPT && !(s_axi_awvalid && s_axi_wvalid) |=> !bus_request);
  assert property (@(posedge clock) reset_n === 1'b1 && state == READ_ACCEPT && !s_axi_arvalid |=> !bus_request);

endmodule
