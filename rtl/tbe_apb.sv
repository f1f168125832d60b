module tbe_apb (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_valid,
  output logic [1:0]  cfg_op,
  output logic        cfg_mode,
  output logic        pwr_request,
  input  logic [2:0]  st_pwr_state,
  input  logic        st_split_on,
  input  logic        st_good,
  input  logic        st_busy,
  input  logic [15:0] st_tiles_done,
  input  logic [15:0] st_tiles_error
);

  localparam logic [31:0] ID_VALUE = 32'h5442_4501;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_POWER = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_TILES = 10'h004;

  typedef struct packed {
    logic        pwr_request;
    logic        cfg_valid;
    logic        busy;
    logic        good;
    logic        split_on;
    logic [2:0]  pwr_state;
    logic [15:0] tiles_error;
    logic [15:0] tiles_done;
  } status_t;

  // apb domain registers
  logic [1:0] ctrl_op;
  logic       ctrl_mode;
  logic       power_pending;
  logic       power_value;
  status_t    status_apb;

  // handshake
  logic req_core;
  logic req_apb;
  logic ack_apb;
  logic ack_apb_last;
  logic ack_low_core;
  logic capture;
  logic copy;
  logic request;

  // held copies
  logic [1:0] hold_op;
  logic       hold_mode;
  logic       hold_pending;
  logic       hold_value;
  status_t    status_core;
  status_t    status_live;

  // address decode
  logic [9:0] word;
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_power;
  logic       sel_status;
  logic       sel_tiles;
  logic       mapped;
  logic       read_only;
  logic       access_error;
  logic       write_ctrl;
  logic       write_power;
  logic [31:0] read_data;
  logic        load_response;
  logic [31:0] read_data_q;
  logic        error_q;
  logic        ready_q;

  assign word = apb_paddr[11:2];
  assign sel_id = word == ADDR_ID;
  assign sel_ctrl = word == ADDR_CTRL;
  assign sel_power = word == ADDR_POWER;
  assign sel_status = word == ADDR_STATUS;
  assign sel_tiles = word == ADDR_TILES;
  assign mapped = sel_id | sel_ctrl | sel_power | sel_status | sel_tiles;
  assign read_only = sel_id | sel_status | sel_tiles;
  assign access_error = ~mapped | (apb_pwrite & read_only);

  assign write_ctrl = apb_psel & apb_penable & ready_q & apb_pwrite & sel_ctrl;
  assign write_power = apb_psel & apb_penable & ready_q & apb_pwrite & sel_power;

  // read data
  always_comb begin
    read_data = '0;
    if (~apb_pwrite) begin
      if (sel_id) begin
        read_data = ID_VALUE;
      end
      if (sel_ctrl) begin
        read_data[2:0] = {ctrl_mode, ctrl_op};
      end
      if (sel_power) begin
        read_data[0] = status_apb.pwr_request;
      end
      if (sel_status) begin
        read_data[2:0] = status_apb.pwr_state;
        read_data[3] = status_apb.split_on;
        read_data[4] = status_apb.good;
        read_data[5] = status_apb.busy;
        read_data[6] = status_apb.cfg_valid;
      end
      if (sel_tiles) begin
        read_data = {status_apb.tiles_error, status_apb.tiles_done};
      end
    end
  end

  // registered response
  // The read data and error are taken in the setup phase, so no port-to-port
  // path exists; the 10 ns budgets on both sides leave none for logic. They
  // are also taken while an access waits, since a setup phase at the edge
  // that releases the domain's reset is not seen.
  assign load_response = apb_psel & (~apb_penable | ~ready_q);

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      read_data_q <= '0;
      error_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (load_response) begin
        read_data_q <= read_data;
        error_q <= access_error;
      end
    end
  end

  assign apb_prdata = read_data_q;
  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;

  // apb side of the handshake
  tbe_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (req_core),
    .q     (req_apb)
  );

  // ack stays low for two cycles before the next capture, so a copy still running on a
  // short ack pulse (request dropped by a core reset) sees stable held values
  assign capture = req_apb & ~ack_apb & ~ack_apb_last;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ack_apb <= 1'b0;
      ack_apb_last <= 1'b0;
    end else begin
      ack_apb <= capture | (ack_apb & req_apb);
      ack_apb_last <= ack_apb;
    end
  end

  // configuration registers
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ctrl_op <= 2'd0;
      ctrl_mode <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_op <= apb_pwdata[1:0];
      ctrl_mode <= apb_pwdata[2];
    end
  end

  // a write in the capture cycle stays pending for the next copy
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      power_pending <= 1'b0;
      power_value <= 1'b0;
    end else if (write_power) begin
      power_pending <= 1'b1;
      power_value <= apb_pwdata[0];
    end else if (capture) begin
      power_pending <= 1'b0;
    end
  end

  // no reset: an apb reset must not change these while the core domain samples them
  always_ff @(posedge clk_apb) begin
    if (capture) begin
      hold_op <= ctrl_op;
      hold_mode <= ctrl_mode;
      hold_pending <= power_pending;
      hold_value <= power_value;
    end
  end

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      status_apb <= '0;
    end else if (capture) begin
      status_apb <= status_core;
    end
  end

  // core side of the handshake
  // ack crosses inverted, so after a core reset it reads as raised and the core waits
  // for a stale ack to drop before it requests again
  tbe_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (~ack_apb),
    .q     (ack_low_core)
  );

  assign copy = req_core & ~ack_low_core;
  assign request = ~req_core & ack_low_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_core <= 1'b0;
    end else if (copy) begin
      req_core <= 1'b0;
    end else if (request) begin
      req_core <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_valid <= 1'b0;
      cfg_op <= 2'd0;
      cfg_mode <= 1'b0;
    end else if (copy) begin
      cfg_valid <= 1'b1;
      cfg_op <= hold_op;
      cfg_mode <= hold_mode;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pwr_request <= 1'b0;
    end else if (copy & hold_pending) begin
      pwr_request <= hold_value;
    end
  end

  // status word, frozen from request to acknowledge
  always_comb begin
    status_live.pwr_request = pwr_request;
    status_live.cfg_valid = cfg_valid;
    status_live.busy = st_busy;
    status_live.good = st_good;
    status_live.split_on = st_split_on;
    status_live.pwr_state = st_pwr_state;
    status_live.tiles_error = st_tiles_error;
    status_live.tiles_done = st_tiles_done;
  end

  // no reset: a core reset must not change the word while the apb side samples it
  always_ff @(posedge clk_core) begin
    if (request) begin
      status_core <= status_live;
    end
  end

endmodule
