module amu_ctrl_slave #(
  parameter int NUM_QUEUES = 8
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        reset,
  input  logic        ready_reset,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        core_idle,
  input  logic        core_ready,
  input  logic        core_in_reset,

  output logic        req_toggle,
  output logic        req_write,
  output logic        req_error_count,
  output logic        req_credit_limit,
  output logic        req_credit_in_use,
  output logic        req_table_entry,
  output logic [7:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        rsp_toggle,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [3:0] QUEUE_COUNT = 4'(NUM_QUEUES);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    CORE,
    RESPOND
  } channel_state_t;

  channel_state_t write_state;
  channel_state_t read_state;

  logic        link_up;
  logic        core_ready_seen;
  logic        core_reset_seen;
  logic        address_ready;
  logic        data_ready;
  logic        address_accept;
  logic        data_accept;
  logic        address_held;
  logic        data_held;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic        req_busy;
  logic        response_arrived;

  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  logic        write_mapped;
  logic        write_status;
  logic        write_configuration;
  logic        write_error_count;
  logic        write_credit_limit;
  logic        write_credit_in_use;
  logic        write_table_entry;
  logic [7:0]  write_index;
  logic        write_read_only;
  logic        write_bad_queue;
  logic        write_local;
  logic [1:0]  write_local_response;
  logic        write_issue;

  logic        read_mapped;
  logic        read_status;
  logic        read_configuration;
  logic        read_error_count;
  logic        read_credit_limit;
  logic        read_credit_in_use;
  logic        read_table_entry;
  logic [7:0]  read_index;
  logic        read_core;
  logic        read_local;
  logic [1:0]  read_local_response;
  logic [31:0] read_local_data;
  logic        read_issue;

  // core state seen from clk_ctrl
  always_ff @(posedge clk_ctrl) begin
    core_ready_seen <= core_ready;
    core_reset_seen <= core_in_reset;
  end

  // accept nothing until the core side has dropped whatever it held before this reset
  always_ff @(posedge clk_ctrl) begin
    if (reset) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_up | core_idle;
    end
  end

  // address capture
  always_ff @(posedge clk_ctrl) begin
    if (address_accept) begin
      write_address <= axil_awaddr;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (data_accept) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (read_accept) begin
      read_address <= axil_araddr;
    end
  end

  // decode
  amu_ctrl_decode u_write_decode (
    .address       (write_address),
    .mapped        (write_mapped),
    .status        (write_status),
    .configuration (write_configuration),
    .error_count   (write_error_count),
    .credit_limit  (write_credit_limit),
    .credit_in_use (write_credit_in_use),
    .table_entry   (write_table_entry),
    .index         (write_index)
  );

  amu_ctrl_decode u_read_decode (
    .address       (read_address),
    .mapped        (read_mapped),
    .status        (read_status),
    .configuration (read_configuration),
    .error_count   (read_error_count),
    .credit_limit  (read_credit_limit),
    .credit_in_use (read_credit_in_use),
    .table_entry   (read_table_entry),
    .index         (read_index)
  );

  // write classification
  assign write_read_only = write_status | write_configuration | write_credit_in_use;
  assign write_bad_queue = write_table_entry & write_data[31] & (write_data[30:27] >= QUEUE_COUNT);
  assign write_local     = ~write_mapped | write_read_only | (write_strobe != 4'hF) | write_bad_queue | ~core_ready_seen;

  assign write_local_response = write_mapped ? SLVERR : DECERR;

  // read classification
  assign read_core  = read_error_count | read_credit_limit | read_credit_in_use | read_table_entry;
  assign read_local = ~read_core | ~core_ready_seen;

  always_comb begin
    if (!read_mapped) begin
      read_local_response = DECERR;
    end else if (read_core) begin
      read_local_response = SLVERR;
    end else begin
      read_local_response = OKAY;
    end
  end

  always_comb begin
    read_local_data = '0;
    if (read_status) begin
      read_local_data[1:0] = {core_reset_seen, core_ready_seen};
    end else if (read_configuration) begin
      read_local_data[3:0] = QUEUE_COUNT;
    end
  end

  // crossing arbitration
  assign read_issue       = (read_state == PENDING) & ~read_local & ~req_busy;
  assign write_issue      = (write_state == PENDING) & ~write_local & ~req_busy & ~read_issue;
  assign response_arrived = req_busy & (rsp_toggle == req_toggle);

  // write channel
  // each ready is registered and each handshake is taken with its valid in the same cycle, so a master
  // that drops valid in its own reset leaves nothing accepted; address and data may come in either order
  assign address_accept = address_ready & axil_awvalid;
  assign data_accept    = data_ready & axil_wvalid;
  assign write_accept   = (address_held | address_accept) & (data_held | data_accept);

  always_ff @(posedge clk_ctrl) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= (address_held | address_accept) & ~write_accept;
      data_held    <= (data_held | data_accept) & ~write_accept;
    end
  end

  // the readies fall with the central reset, one edge ahead of the rest of the slave, so that no request
  // is taken once the reset has reached the block
  always_ff @(posedge clk_ctrl) begin
    if (ready_reset || reset) begin
      address_ready <= 1'b0;
      data_ready    <= 1'b0;
    end else begin
      address_ready <= link_up & (write_state == IDLE) & ~write_accept & ~address_held & ~address_accept;
      data_ready    <= link_up & (write_state == IDLE) & ~write_accept & ~data_held & ~data_accept;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (reset) begin
      write_state <= IDLE;
      axil_bvalid <= 1'b0;
    end else begin
      case (write_state)
        IDLE: begin
          if (write_accept) begin
            write_state <= PENDING;
          end
        end
        PENDING: begin
          if (write_local) begin
            write_state <= RESPOND;
            axil_bvalid <= 1'b1;
          end else if (write_issue) begin
            write_state <= CORE;
          end
        end
        CORE: begin
          if (response_arrived && req_write) begin
            write_state <= RESPOND;
            axil_bvalid <= 1'b1;
          end
        end
        RESPOND: begin
          if (axil_bready) begin
            write_state <= IDLE;
            axil_bvalid <= 1'b0;
          end
        end
        default: begin
          write_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (write_state == PENDING && write_local) begin
      axil_bresp <= write_local_response;
    end else if (write_state == CORE && response_arrived && req_write) begin
      axil_bresp <= rsp_error ? SLVERR : OKAY;
    end
  end

  assign axil_awready = address_ready;
  assign axil_wready  = data_ready;

  // read channel
  assign read_accept = read_ready & axil_arvalid;

  always_ff @(posedge clk_ctrl) begin
    if (ready_reset || reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= link_up & (read_state == IDLE) & ~read_accept;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (reset) begin
      read_state  <= IDLE;
      axil_rvalid <= 1'b0;
    end else begin
      case (read_state)
        IDLE: begin
          if (read_accept) begin
            read_state <= PENDING;
          end
        end
        PENDING: begin
          if (read_local) begin
            read_state  <= RESPOND;
            axil_rvalid <= 1'b1;
          end else if (read_issue) begin
            read_state <= CORE;
          end
        end
        CORE: begin
          if (response_arrived && !req_write) begin
            read_state  <= RESPOND;
            axil_rvalid <= 1'b1;
          end
        end
        RESPOND: begin
          if (axil_rready) begin
            read_state  <= IDLE;
            axil_rvalid <= 1'b0;
          end
        end
        default: begin
          read_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (read_state == PENDING && read_local) begin
      axil_rdata <= read_local_data;
      axil_rresp <= read_local_response;
    end else if (read_state == CORE && response_arrived && !req_write) begin
      axil_rdata <= rsp_rdata;
      axil_rresp <= rsp_error ? SLVERR : OKAY;
    end
  end

  assign axil_arready = read_ready;

  // request to the core side
  always_ff @(posedge clk_ctrl) begin
    if (reset) begin
      req_toggle <= 1'b0;
      req_busy   <= 1'b0;
    end else if (read_issue || write_issue) begin
      req_toggle <= ~req_toggle;
      req_busy   <= 1'b1;
    end else if (response_arrived) begin
      req_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (read_issue) begin
      req_write         <= 1'b0;
      req_error_count   <= read_error_count;
      req_credit_limit  <= read_credit_limit;
      req_credit_in_use <= read_credit_in_use;
      req_table_entry   <= read_table_entry;
      req_index         <= read_index;
    end else if (write_issue) begin
      req_write         <= 1'b1;
      req_error_count   <= write_error_count;
      req_credit_limit  <= write_credit_limit;
      req_credit_in_use <= 1'b0;
      req_table_entry   <= write_table_entry;
      req_index         <= write_index;
      req_wdata         <= write_data;
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  ready_when_idle : assert property (@(posedge clk_ctrl) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    (address_ready | data_ready) |-> write_state == IDLE);

  read_ready_when_idle : assert property (@(posedge clk_ctrl) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    read_ready |-> read_state == IDLE);

  write_response_state : assert property (@(posedge clk_ctrl) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    axil_bvalid == (write_state == RESPOND));

  read_response_state : assert property (@(posedge clk_ctrl) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    axil_rvalid == (read_state == RESPOND));

  one_request : assert property (@(posedge clk_ctrl) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    !(write_state == CORE && read_state == CORE));

  busy_owner : assert property (@(posedge clk_ctrl) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    req_busy == (write_state == CORE || read_state == CORE));

endmodule
