module amu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amu_ref_model::*;
  import amu_tb_agents::*;

  localparam int CONTROL_TIMEOUT = 400;
  localparam longint SWEEP_CYCLES = 256;
  localparam int CORE_RESET_MIN = 16;
  localparam int CTRL_RESET_MIN = 8;
  localparam int REPLY_AT_ONCE = 8;
  localparam int SENTINEL_HANDLER = 254;

  // core states as the bench knows them
  localparam int PHASE_HELD = 0;
  localparam int PHASE_SWEEP = 1;
  localparam int PHASE_READY = 2;
  localparam int PHASE_UNKNOWN = 3;

  logic         clk;
  logic         clk_ctrl;
  logic         rst_core_n;
  logic         rst_ctrl_n;
  logic [255:0] ing_tdata;
  logic [31:0]  ing_tkeep;
  logic [1:0]   ing_tid;
  logic         ing_tlast;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [255:0] dsp_tdata;
  logic [31:0]  dsp_tkeep;
  logic [3:0]   dsp_tdest;
  logic         dsp_tlast;
  logic         dsp_tvalid;
  logic         dsp_tready;
  logic         crd_valid;
  logic         crd_ready;
  logic [3:0]   crd_core;
  logic [3:0]   crd_count;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  amu dut (.*);

  amu_model     model;
  amu_transport transport;
  amu_host      host;
  amu_random    random;
  amu_random    control_random;

  string   test_name;
  int      seed;
  real     period_ns;
  longint  cycle;
  longint  watchdog_cycles;

  // port values for the next cycle
  logic         next_ing_tvalid;
  logic [1:0]   next_ing_tid;
  logic [255:0] next_ing_tdata;
  logic [31:0]  next_ing_tkeep;
  logic         next_ing_tlast;
  logic         next_dsp_tready;
  logic         next_crd_valid;
  logic [3:0]   next_crd_core;
  logic [3:0]   next_crd_count;
  logic [11:0]  next_awaddr;
  logic         next_awvalid;
  logic [31:0]  next_wdata;
  logic [3:0]   next_wstrb;
  logic         next_wvalid;
  logic         next_bready;
  logic [11:0]  next_araddr;
  logic         next_arvalid;
  logic         next_rready;

  // core reset bookkeeping
  int      core_epoch;
  longint  core_reset_cycle;
  longint  core_release_cycle;
  bit      core_held;
  int      core_reset_cycles;
  bit      core_ready_seen;
  longint  first_ready_cycle;

  // control port master
  localparam int TRANSFER_IDLE = 0;
  localparam int TRANSFER_REQUEST = 1;
  localparam int TRANSFER_RESPONSE = 2;
  localparam int TRANSFER_DONE = 3;

  int      ctrl_reset_cycles;
  int      ctrl_reset_count;
  bit      ctrl_started;
  int      write_phase;
  bit      write_address_done;
  bit      write_data_done;
  int      write_wait;
  int      write_latency;
  logic [1:0]  write_response;
  int      read_phase;
  int      read_wait;
  int      read_latency;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  int      reply_latency;
  int      limit_threads;
  bit      master_outside_reset;
  int      ctrl_release_wait;
  bit      held_bvalid;
  logic [1:0]  held_bresp;
  bit      held_rvalid;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  // write address and data apart, and responses stalled by a random ready
  int      write_apart_percent = 70;
  int      address_delay;
  int      data_delay;
  int      bready_percent = 70;
  int      rready_percent = 70;

  // stream monitors
  longint  ingress_beats;
  longint  ingress_refused;
  bit      refused_held;
  logic [1:0]   refused_tid;
  logic [255:0] refused_tdata;
  logic [31:0]  refused_tkeep;
  logic         refused_tlast;
  longint  dispatch_beats;
  longint  last_ingress_cycle;
  longint  last_dispatch_cycle;
  bit      dispatch_active;
  longint  dispatch_first_cycle;
  bit      dispatch_held;
  longint  dispatch_limit = -1;
  logic [255:0] held_tdata;
  logic [31:0]  held_tkeep;
  logic [3:0]   held_tdest;
  logic         held_tlast;

  // latency run
  localparam int PARKED_CORE = 15;
  localparam int LATENCY_LIMIT = 13;
  // the specification's bound for a contended message while no credit, host, FIFO or slot wait is in force
  localparam int CONTENDED_LATENCY_LIMIT = 42;

  typedef int int_queue_t[$];

  // uncontended messages at index 0, contended at 1
  int      latency_count[2];
  int      latency_largest[2];
  string   latency_worst[2];
  int      burst_handler[16];
  int      burst_used[16];
  int      burst_parked;
  int      burst_source;
  int      waiting_cases;
  int      buffer_fill_beats;
  int      lone_checked;
  bit      lone_queues[16];
  bit      lone_cores[16];
  bit      lone_contexts[4];

  // handlers known valid, by queue and by core
  int      all_handlers[$];
  int      queue_handlers[16][$];
  int      core_handlers[16][$];

  // clocks: clk_ctrl rises with every second rising edge of clk
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The reset pins fall just after time zero, so that the synchronizers' asynchronous clear sees an edge from
  // any start state, as a level-sensitive clear would at power-on.
  initial begin
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    fork
      begin
        #0.1;
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
      end
    join_none
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tid = '0;
    ing_tlast = 1'b0;
    ing_tvalid = 1'b0;
    dsp_tready = 1'b0;
    crd_valid = 1'b0;
    crd_core = '0;
    crd_count = '0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_ing_tvalid = 1'b0;
    next_ing_tid = '0;
    next_ing_tdata = '0;
    next_ing_tkeep = '0;
    next_ing_tlast = 1'b0;
    next_dsp_tready = 1'b0;
    next_crd_valid = 1'b0;
    next_crd_core = '0;
    next_crd_count = '0;
    next_awaddr = '0;
    next_awvalid = 1'b0;
    next_wdata = '0;
    next_wstrb = '0;
    next_wvalid = 1'b0;
    next_bready = 1'b0;
    next_araddr = '0;
    next_arvalid = 1'b0;
    next_rready = 1'b0;

    cycle = 0;
    core_epoch = 0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    core_held = 1'b0;
    core_reset_cycles = 0;
    core_ready_seen = 1'b0;
    first_ready_cycle = -1;
    ctrl_reset_cycles = 0;
    ctrl_reset_count = 0;
    ctrl_started = 1'b0;
    write_phase = TRANSFER_IDLE;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_wait = 0;
    write_latency = -1;
    write_response = '0;
    read_phase = TRANSFER_IDLE;
    read_wait = 0;
    read_latency = -1;
    read_response = '0;
    read_data = '0;
    reply_latency = 0;
    limit_threads = 0;
    master_outside_reset = 1'b0;
    ctrl_release_wait = -1;
    held_bvalid = 1'b0;
    held_bresp = '0;
    held_rvalid = 1'b0;
    held_rresp = '0;
    held_rdata = '0;
    ingress_beats = 0;
    ingress_refused = 0;
    refused_held = 1'b0;
    refused_tid = '0;
    refused_tdata = '0;
    refused_tkeep = '0;
    refused_tlast = 1'b0;
    dispatch_beats = 0;
    last_ingress_cycle = 0;
    last_dispatch_cycle = 0;
    dispatch_active = 1'b0;
    dispatch_first_cycle = 0;
    dispatch_held = 1'b0;
    held_tdata = '0;
    held_tkeep = '0;
    held_tdest = '0;
    held_tlast = 1'b0;
    for (int index = 0; index < 2; index++) begin
      latency_count[index] = 0;
      latency_largest[index] = 0;
      latency_worst[index] = "none";
    end

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    transport = new();
    host = new();
    random = new(longint'(seed) * 7919 + 17);
    control_random = new(longint'(seed) * 104729 + 3);

    case (test_name)
      "workload": watchdog_cycles = 80000;
      "latency": watchdog_cycles = 200000;
      "four_contexts": watchdog_cycles = 200000;
      "drops": watchdog_cycles = 150000;
      "ordering": watchdog_cycles = 400000;
      default: watchdog_cycles = 100000;
    endcase
    power_up();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "one_queue": test_one_queue();
      "two_contexts": test_two_contexts();
      "four_contexts": begin
        test_four_contexts();
        test_one_beat_mix();
      end
      "one_beat_mix": test_one_beat_mix();
      "drops": test_drops();
      "credits": test_credits();
      "control": test_control();
      "resets": test_resets();
      "control_reset": test_control_reset();
      "reset_phases": test_reset_phases();
      "ordering": test_ordering();
      "random": test_random();
      default: model.fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // core domain: monitors, scoreboard and stimulus, once per clk edge
  always @(posedge clk) begin
    bit ingress_accepted;
    bit credit_accepted;
    int finished_core;

    cycle = cycle + 1;
    model.start_cycle(cycle);
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_core_n) begin
      if (!core_held) begin
        core_held = 1'b1;
        core_reset_cycles = 0;
        model.core_reset();
        transport.reset();
        host.reset();
        dispatch_active = 1'b0;
        dispatch_held = 1'b0;
      end
      core_reset_cycles++;
      if (core_reset_cycles >= 4) begin
        if (ing_tready !== 1'b0 || crd_ready !== 1'b0 || dsp_tvalid !== 1'b0) begin
          model.fail($sformatf("core in reset: ing_tready %b crd_ready %b dsp_tvalid %b", ing_tready,
                               crd_ready, dsp_tvalid));
        end
      end
      next_ing_tvalid = 1'b0;
      next_crd_valid = 1'b0;
      next_dsp_tready = random.chance(50);
      refused_held = 1'b0;
    end else begin
      core_held = 1'b0;

      if ($isunknown({ing_tready, crd_ready, dsp_tvalid})) begin
        model.fail($sformatf("unknown ready or valid: ing_tready %b crd_ready %b dsp_tvalid %b", ing_tready,
                             crd_ready, dsp_tvalid));
      end
      if (ing_tready === 1'b1 && cycle - core_release_cycle < SWEEP_CYCLES) begin
        model.fail($sformatf("ing_tready high %0d cycles after the core reset ended", cycle - core_release_cycle));
      end
      if (ing_tready === 1'b1 && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
      end
      if (crd_ready !== 1'b1 && cycle - core_release_cycle > 8) begin
        model.fail("crd_ready low with the core out of reset");
      end

      // ingress; a beat refused at one edge must be offered unchanged at the next
      if (refused_held && (ing_tvalid !== 1'b1 || ing_tid !== refused_tid || ing_tdata !== refused_tdata ||
                           ing_tkeep !== refused_tkeep || ing_tlast !== refused_tlast)) begin
        model.fail("bench: an ingress beat refused at the edge before was withdrawn or changed");
      end
      ingress_accepted = ing_tvalid && ing_tready === 1'b1;
      refused_held = ing_tvalid && !ingress_accepted;
      if (refused_held) begin
        ingress_refused++;
        refused_tid = ing_tid;
        refused_tdata = ing_tdata;
        refused_tkeep = ing_tkeep;
        refused_tlast = ing_tlast;
      end
      if (ingress_accepted) begin
        model.ingress_beat(int'(ing_tid), ing_tdata, ing_tkeep, ing_tlast);
        ingress_beats++;
        last_ingress_cycle = cycle;
      end

      // dispatch
      if (dispatch_held) begin
        if (dsp_tvalid !== 1'b1 || dsp_tdata !== held_tdata || dsp_tkeep !== held_tkeep ||
            dsp_tdest !== held_tdest || dsp_tlast !== held_tlast) begin
          model.fail("dispatch beat changed or withdrawn before it was accepted");
        end
      end
      dispatch_held = 1'b0;
      if (dsp_tvalid === 1'b1) begin
        if ($isunknown({dsp_tkeep, dsp_tdest, dsp_tlast})) begin
          model.fail("unknown dispatch sideband");
        end
        if (!dispatch_active) begin
          dispatch_active = 1'b1;
          dispatch_first_cycle = cycle;
        end
        if (dsp_tready) begin
          dispatch_beats++;
          last_dispatch_cycle = cycle;
          finished_core = model.dispatch_beat(dsp_tdata, dsp_tkeep, dsp_tdest, dsp_tlast, dispatch_first_cycle);
          if (finished_core >= 0) begin
            host.packet_done(finished_core);
          end
          if (dsp_tlast) begin
            dispatch_active = 1'b0;
          end
        end else begin
          dispatch_held = 1'b1;
          held_tdata = dsp_tdata;
          held_tkeep = dsp_tkeep;
          held_tdest = dsp_tdest;
          held_tlast = dsp_tlast;
        end
      end

      // credit returns
      credit_accepted = crd_valid && crd_ready === 1'b1;
      if (credit_accepted) begin
        model.credit_return(int'(crd_core), int'(crd_count));
      end
      model.tick(dsp_tready);
      model.bound_step(dsp_tready, write_phase != TRANSFER_IDLE || read_phase != TRANSFER_IDLE);

      transport.step(ingress_accepted, random, next_ing_tvalid, next_ing_tid, next_ing_tdata, next_ing_tkeep,
                     next_ing_tlast);
      host.step(credit_accepted, random, next_dsp_tready, next_crd_valid, next_crd_core, next_crd_count);
      // the wanted-bank sequences stop the host after a given number of beats
      if (dispatch_limit >= 0 && dispatch_beats >= dispatch_limit) begin
        next_dsp_tready = 1'b0;
      end
    end

    if (model.failures >= MAX_REPORTS) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // inputs change between edges: core ports after every rising clk edge, control ports after every rising
  // clk_ctrl edge, so that no port changes at an edge that samples it
  always @(negedge clk) begin
    ing_tvalid = next_ing_tvalid;
    ing_tid = next_ing_tid;
    ing_tdata = next_ing_tdata;
    ing_tkeep = next_ing_tkeep;
    ing_tlast = next_ing_tlast;
    dsp_tready = next_dsp_tready;
    crd_valid = next_crd_valid;
    crd_core = next_crd_core;
    crd_count = next_crd_count;
    if (clk_ctrl) begin
      axil_awaddr = next_awaddr;
      axil_awvalid = next_awvalid;
      axil_wdata = next_wdata;
      axil_wstrb = next_wstrb;
      axil_wvalid = next_wvalid;
      axil_bready = next_bready;
      axil_araddr = next_araddr;
      axil_arvalid = next_arvalid;
      axil_rready = next_rready;
    end
  end

  // control domain: the master's handshakes and the slave's protocol, sampled at the edge
  always @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) begin
      if (ctrl_reset_cycles == 0) begin
        ctrl_reset_count++;
      end
      ctrl_reset_cycles++;
      ctrl_started = 1'b1;
      if (ctrl_reset_cycles >= 3 && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)) begin
        model.fail($sformatf("control port ready at edge %0d of its reset, low required from edge 3",
                             ctrl_reset_cycles));
      end
      if (ctrl_reset_cycles >= 4 && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)) begin
        model.fail($sformatf("control response valid at edge %0d of its reset", ctrl_reset_cycles));
      end
      if (!master_outside_reset) begin
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b0;
        next_arvalid = 1'b0;
        next_rready = 1'b0;
      end
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
      ctrl_release_wait = 0;
    end else begin
      ctrl_reset_cycles = 0;

      // a request waiting at the end of a control reset is taken within a few cycles
      if (ctrl_release_wait >= 0) begin
        if ((axil_awvalid && axil_awready === 1'b1) || (axil_arvalid && axil_arready === 1'b1)) begin
          ctrl_release_wait = -1;
        end else if (axil_awvalid || axil_arvalid) begin
          ctrl_release_wait++;
          if (ctrl_release_wait == 12) begin
            model.fail("control request not taken 12 cycles after the control reset");
          end
        end
      end
      if (ctrl_started) begin
        if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
          model.fail("unknown control handshake");
        end
        if (axil_bvalid === 1'b1 && write_phase != TRANSFER_RESPONSE) begin
          model.fail($sformatf("write response with no write waiting for one (address %h)", axil_awaddr));
        end
        if (axil_rvalid === 1'b1 && read_phase != TRANSFER_RESPONSE) begin
          model.fail($sformatf("read response with no read waiting for one (address %h)", axil_araddr));
        end
        if (held_bvalid && (axil_bvalid !== 1'b1 || axil_bresp !== held_bresp)) begin
          model.fail("write response changed before it was accepted");
        end
        if (held_rvalid && (axil_rvalid !== 1'b1 || axil_rresp !== held_rresp || axil_rdata !== held_rdata)) begin
          model.fail("read response changed before it was accepted");
        end
      end
      held_bvalid = axil_bvalid === 1'b1 && !axil_bready;
      held_bresp = axil_bresp;
      held_rvalid = axil_rvalid === 1'b1 && !axil_rready;
      held_rresp = axil_rresp;
      held_rdata = axil_rdata;

      // write channel
      if (axil_awvalid && axil_awready === 1'b1) begin
        next_awvalid = 1'b0;
        write_address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        next_wvalid = 1'b0;
        write_data_done = 1'b1;
      end
      if (write_phase == TRANSFER_REQUEST && write_address_done && write_data_done) begin
        write_phase = TRANSFER_RESPONSE;
        write_wait = 0;
      end else if (write_phase == TRANSFER_RESPONSE) begin
        write_wait++;
        if (axil_bvalid === 1'b1 && write_latency < 0) begin
          write_latency = write_wait;
        end
        if (axil_bvalid === 1'b1 && axil_bready) begin
          write_response = axil_bresp;
          write_phase = TRANSFER_DONE;
        end
      end
      next_bready = master_outside_reset || (write_phase == TRANSFER_RESPONSE && control_random.chance(bready_percent));

      // read channel
      if (axil_arvalid && axil_arready === 1'b1) begin
        next_arvalid = 1'b0;
        read_phase = TRANSFER_RESPONSE;
        read_wait = 0;
      end else if (read_phase == TRANSFER_RESPONSE) begin
        read_wait++;
        if (axil_rvalid === 1'b1 && read_latency < 0) begin
          read_latency = read_wait;
        end
        if (axil_rvalid === 1'b1 && axil_rready) begin
          read_response = axil_rresp;
          read_data = axil_rdata;
          read_phase = TRANSFER_DONE;
        end
      end
      next_rready = master_outside_reset || (read_phase == TRANSFER_RESPONSE && control_random.chance(rready_percent));
    end
  end

  // ready outputs after each reset, counted from the first edge that samples the reset pin high (edge 1)
  localparam int CRD_READY_EDGE = 5;
  localparam int ING_READY_EDGE = 262;
  localparam int CTRL_READY_EDGE = 8;

  int      core_release_edge = 0;
  int      ctrl_release_edge = 0;
  bit      crd_ready_risen;
  bit      ing_ready_risen;
  bit      address_taken;
  bit      data_taken;
  bit      read_taken;
  int      write_free_edge;
  int      read_free_edge;

  function automatic void first_rise(string name, logic ready, int edge_count, int expected, ref bit risen);
    if (risen) begin
      return;
    end
    if (ready === 1'b1) begin
      risen = 1'b1;
      $display("cycle %0d: %s first high at edge %0d after the reset", cycle, name, edge_count);
      if (edge_count != expected) begin
        model.fail($sformatf("%s first high at edge %0d after the reset, not %0d", name, edge_count, expected));
      end
    end else if (edge_count >= expected) begin
      model.fail($sformatf("%s still low at edge %0d after the reset", name, edge_count));
      risen = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_core_n) begin
      core_release_edge = 0;
      crd_ready_risen = 1'b0;
      ing_ready_risen = 1'b0;
    end else begin
      core_release_edge++;
      first_rise("crd_ready", crd_ready, core_release_edge, CRD_READY_EDGE, crd_ready_risen);
      first_rise("ing_tready", ing_tready, core_release_edge, ING_READY_EDGE, ing_ready_risen);
    end
  end

  // each ready is high exactly while its channel is idle and its own transfer is not taken, from edge 8
  // after a control reset and from the second edge after the response
  function automatic void check_ready(string name, logic ready, bit expected);
    if (ready !== expected) begin
      model.fail($sformatf("%s is %b at control edge %0d after the reset, expected %b", name, ready,
                           ctrl_release_edge, expected));
    end
  endfunction

  always @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) begin
      ctrl_release_edge = 0;
      address_taken = 1'b0;
      data_taken = 1'b0;
      read_taken = 1'b0;
      write_free_edge = CTRL_READY_EDGE;
      read_free_edge = CTRL_READY_EDGE;
    end else begin
      ctrl_release_edge++;
      check_ready("axil_awready", axil_awready, !address_taken && ctrl_release_edge >= write_free_edge);
      check_ready("axil_wready", axil_wready, !data_taken && ctrl_release_edge >= write_free_edge);
      check_ready("axil_arready", axil_arready, !read_taken && ctrl_release_edge >= read_free_edge);
      if (axil_bvalid === 1'b1 && !(address_taken && data_taken)) begin
        model.fail("write response before both address and data were taken");
      end
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      if (axil_bvalid === 1'b1 && axil_bready) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
        write_free_edge = ctrl_release_edge + 2;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        read_taken = 1'b1;
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        read_taken = 1'b0;
        read_free_edge = ctrl_release_edge + 2;
      end
    end
  end

  // A master outside the control reset sees the readies low and nothing taken from the edge at which the
  // slave's own reset acts, counted from the first clk_ctrl edge that samples rst_ctrl_n low (edge 1). It
  // drops a valid once its transfer is taken.
  localparam int SLAVE_RESET_EDGE = 3;

  int      outside_edge;
  int      outside_read_edge;
  int      outside_address_edge;
  int      outside_data_edge;
  int      outside_responses;
  bit      outside_high[3];

  function automatic void check_reset_ready(int index, string name, logic ready);
    if (ready !== 1'b0 && !outside_high[index]) begin
      outside_high[index] = 1'b1;
      model.fail($sformatf("%s is %b at control reset edge %0d, low required from edge %0d", name, ready,
                           outside_edge, SLAVE_RESET_EDGE));
    end
  endfunction

  function automatic void check_reset_transfer(string what, int edge_count);
    if (edge_count >= SLAVE_RESET_EDGE) begin
      model.fail($sformatf("%s taken at control reset edge %0d, none may be taken from edge %0d to the release",
                           what, edge_count, SLAVE_RESET_EDGE));
    end
  endfunction

  always @(posedge clk_ctrl) begin
    if (rst_ctrl_n || !master_outside_reset) begin
      outside_edge = 0;
    end else begin
      outside_edge++;
      if (outside_edge >= SLAVE_RESET_EDGE) begin
        check_reset_ready(0, "axil_arready", axil_arready);
        check_reset_ready(1, "axil_awready", axil_awready);
        check_reset_ready(2, "axil_wready", axil_wready);
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        check_reset_transfer("read address", outside_edge);
        outside_read_edge = outside_edge;
        next_arvalid = 1'b0;
      end
      if (axil_awvalid && axil_awready === 1'b1) begin
        check_reset_transfer("write address", outside_edge);
        outside_address_edge = outside_edge;
        next_awvalid = 1'b0;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        check_reset_transfer("write data", outside_edge);
        outside_data_edge = outside_edge;
        next_wvalid = 1'b0;
      end
      if ((axil_rvalid === 1'b1 && axil_rready) || (axil_bvalid === 1'b1 && axil_bready)) begin
        outside_responses++;
      end
    end
  end

  // A read and a write of one table entry at once, the read up to three control cycles after the write, so
  // that it can meet the write's address or data alone. Either order is allowed.
  task automatic control_same_address(int rounds);
    int handler;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    for (int i = 0; i < rounds; i++) begin
      handler = 220 + control_random.below(8);
      address = REG_TABLE + 12'(4 * handler);
      old_value = model.table_value[handler];
      new_value = table_entry(1'b1, control_random.below(model.num_queues), control_random.below(16),
                              control_random.below(1 << 23));
      fork
        write_register(address, new_value);
        begin
          repeat (control_random.below(4)) @(posedge clk_ctrl);
          control_read(address, data, response, aborted);
          if (aborted || response !== RESP_OKAY || (data !== old_value && data !== new_value)) begin
            model.fail($sformatf("read of %h beside a write of %h gave %h %s (before it %h)", address, new_value,
                                 data, response_name(response), old_value));
          end
        end
      join
      read_check(address);
    end
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stream_idle();
    return !transport.busy() && model.pending == 0 && model.dispatch_idle() && !dispatch_active;
  endfunction

  task automatic wait_idle(longint timeout = 20000, string what = "traffic");
    longint start;
    start = cycle;
    while (!stream_idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        model.fail($sformatf("%s not finished after %0d cycles: %0d messages due, transport %s", what, timeout,
                             model.pending, transport.busy() ? "busy" : "done"));
        return;
      end
    end
  endtask

  // nothing moves on either stream for a while, so no grant is on its way to the host
  task automatic wait_quiet(longint timeout = 20000);
    longint start;
    start = cycle;
    while (cycle - start < 64 || cycle - last_dispatch_cycle < 64 || cycle - last_ingress_cycle < 64 ||
           dsp_tvalid === 1'b1) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        model.fail("streams never went quiet");
        return;
      end
    end
  endtask

  // control port transfers

  task automatic control_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit aborted);
    int resets;
    int count;

    aborted = 1'b1;
    response = RESP_OKAY;
    reply_latency = -1;
    @(posedge clk_ctrl);
    if (!rst_ctrl_n) begin
      return;
    end
    resets = ctrl_reset_count;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_latency = -1;
    write_phase = TRANSFER_REQUEST;
    next_awaddr = address;
    next_wdata = data;
    next_wstrb = strobe;
    write_order();
    next_awvalid = address_delay == 0;
    next_wvalid = data_delay == 0;
    count = 0;
    while (write_phase != TRANSFER_DONE) begin
      @(posedge clk_ctrl);
      count++;
      if (!rst_ctrl_n || ctrl_reset_count != resets) begin
        write_phase = TRANSFER_IDLE;
        return;
      end
      if (count > CONTROL_TIMEOUT) begin
        model.fail($sformatf("write of %h to %h not answered", data, address));
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        write_phase = TRANSFER_IDLE;
        return;
      end
      write_apart_step();
    end
    response = write_response;
    reply_latency = write_latency;
    write_phase = TRANSFER_IDLE;
    aborted = 1'b0;
  endtask

  // The rate and latency runs keep a write's address and data together, because every cycle that a set-up
  // access takes moves the traffic that the bench draws afterwards, and with it their figures.
  function automatic bit control_varied();
    return !(test_name inside {"workload", "latency", "one_queue", "two_contexts", "one_beat_mix"});
  endfunction

  // address first, data first or both at once, with a gap of up to eight control cycles
  function automatic void write_order();
    int gap;
    address_delay = 0;
    data_delay = 0;
    if (!control_varied()) begin
      return;
    end
    gap = control_random.chance(25) ? control_random.range(3, 8) : control_random.range(1, 2);
    if (control_random.chance(write_apart_percent)) begin
      if (control_random.chance(50)) begin
        data_delay = gap;
      end else begin
        address_delay = gap;
      end
    end
    bready_percent = control_random.range(20, 100);
  endfunction

  function automatic void write_apart_step();
    if (address_delay > 0) begin
      address_delay--;
      next_awvalid = address_delay == 0;
    end
    if (data_delay > 0) begin
      data_delay--;
      next_wvalid = data_delay == 0;
    end
  endfunction

  task automatic control_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit aborted);
    int resets;
    int count;

    aborted = 1'b1;
    response = RESP_OKAY;
    data = '0;
    reply_latency = -1;
    @(posedge clk_ctrl);
    if (!rst_ctrl_n) begin
      return;
    end
    resets = ctrl_reset_count;
    read_latency = -1;
    read_phase = TRANSFER_REQUEST;
    next_araddr = address;
    next_arvalid = 1'b1;
    if (control_varied()) begin
      rready_percent = control_random.range(20, 100);
    end
    count = 0;
    while (read_phase != TRANSFER_DONE) begin
      @(posedge clk_ctrl);
      count++;
      if (!rst_ctrl_n || ctrl_reset_count != resets) begin
        read_phase = TRANSFER_IDLE;
        return;
      end
      if (count > CONTROL_TIMEOUT) begin
        model.fail($sformatf("read of %h not answered", address));
        next_arvalid = 1'b0;
        read_phase = TRANSFER_IDLE;
        return;
      end
    end
    response = read_response;
    data = read_data;
    reply_latency = read_latency;
    read_phase = TRANSFER_IDLE;
    aborted = 1'b0;
  endtask

  // what the bench knows of the core domain at this moment
  function automatic int core_phase();
    if (!rst_core_n) begin
      return (cycle - core_reset_cycle >= 8) ? PHASE_HELD : PHASE_UNKNOWN;
    end
    // the release takes the synchronizer and the reset tree to reach the status register
    if (cycle - core_release_cycle < 8) begin
      return PHASE_UNKNOWN;
    end
    if (core_ready_seen) begin
      return PHASE_READY;
    end
    if (cycle - core_release_cycle < SWEEP_CYCLES - 16) begin
      return PHASE_SWEEP;
    end
    return PHASE_UNKNOWN;
  endfunction

  function automatic int availability(int epoch, int phase_start);
    int phase_end;
    phase_end = core_phase();
    if (epoch != core_epoch) begin
      return CORE_CUT;
    end
    if (phase_start == PHASE_READY && phase_end == PHASE_READY) begin
      return CORE_READY;
    end
    if ((phase_start == PHASE_HELD || phase_start == PHASE_SWEEP) &&
        (phase_end == PHASE_HELD || phase_end == PHASE_SWEEP)) begin
      return CORE_NOT_READY;
    end
    return CORE_EITHER;
  endfunction

  function automatic logic [3:0] status_allowed(int epoch, int phase_start);
    int phase_end;
    phase_end = core_phase();
    if (epoch == core_epoch && phase_start == phase_end) begin
      case (phase_start)
        PHASE_HELD: return 4'b0100;
        PHASE_SWEEP: return 4'b0001;
        PHASE_READY: return 4'b0010;
        default: begin
        end
      endcase
    end
    return 4'b0111;
  endfunction

  // checked accesses

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    write_register_response(address, data, strobe, response);
  endtask

  task automatic write_register_response(input logic [11:0] address, input logic [31:0] data,
                                         input logic [3:0] strobe, output logic [1:0] response);
    region_t region;
    int index;
    int epoch;
    int phase_start;
    bit aborted;

    region = region_of(address);
    index = index_of(address);
    if (region == REGION_LIMIT && strobe == 4'hF) begin
      model.limit_write_started(index, int'(data[7:0]));
    end
    if (region == REGION_TABLE) begin
      model.table_writing[index]++;
      model.table_write_value[index] = data;
    end
    epoch = core_epoch;
    phase_start = core_phase();
    control_write(address, data, strobe, response, aborted);
    if (region == REGION_TABLE) begin
      model.table_writing[index]--;
    end
    if (aborted) begin
      response = 2'bxx;
      if (epoch == core_epoch) begin
        model.write_cut(address, data, strobe);
      end
    end else begin
      model.check_write(address, data, strobe, availability(epoch, phase_start), response);
    end
    if (region == REGION_LIMIT && strobe == 4'hF) begin
      model.limit_write_ended(index);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response, input bit in_use_known = 1'b0);
    int epoch;
    int phase_start;
    bit aborted;

    epoch = core_epoch;
    phase_start = core_phase();
    control_read(address, data, response, aborted);
    if (aborted) begin
      response = 2'bxx;
      return;
    end
    model.check_read(address, availability(epoch, phase_start), status_allowed(epoch, phase_start), in_use_known,
                     response, data);
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    read_register(address, data, response);
  endtask

  // resets, changed between clk edges

  // the transport and the host share rst_core_n and drop their valids as the reset asserts
  task automatic core_reset_on();
    rst_core_n = 1'b0;
    next_ing_tvalid = 1'b0;
    next_crd_valid = 1'b0;
    ing_tvalid = 1'b0;
    crd_valid = 1'b0;
    core_epoch++;
    core_reset_cycle = cycle;
    core_ready_seen = 1'b0;
    first_ready_cycle = -1;
  endtask

  task automatic core_reset_off();
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // the control master shares rst_ctrl_n and drops its valids as the reset asserts; it also moves address
  // and data to a sentinel entry, so that a request taken without its valid would show in that entry
  task automatic ctrl_reset_on();
    rst_ctrl_n = 1'b0;
    next_awaddr = REG_TABLE + 12'(4 * SENTINEL_HANDLER);
    next_araddr = REG_TABLE + 12'(4 * SENTINEL_HANDLER);
    next_wdata = table_entry(1'b1, 1, 1, 12345);
    axil_awaddr = next_awaddr;
    axil_araddr = next_araddr;
    axil_wdata = next_wdata;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_arvalid = 1'b0;
    next_bready = 1'b0;
    next_rready = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic ctrl_reset_off();
    rst_ctrl_n = 1'b1;
  endtask

  // phase 0: clk falls while clk_ctrl is high, phase 1: while it is low
  task automatic wait_phase(int phase);
    @(negedge clk);
    if (clk_ctrl !== (phase == 0)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0] response;
    longint start;

    start = cycle;
    forever begin
      read_register(REG_STATUS, data, response);
      if (response === RESP_OKAY && data[0] === 1'b1) begin
        break;
      end
      if (cycle - start > 4 * SWEEP_CYCLES + 200) begin
        model.fail("STATUS never showed CORE_READY");
        break;
      end
    end
    core_ready_seen = 1'b1;
  endtask

  task automatic power_up();
    wait_cycles(CORE_RESET_MIN);
    @(negedge clk);
    core_reset_off();
    ctrl_reset_off();
    wait_core_ready();
    read_check(REG_CONFIG);
    if (model.num_queues == 0) begin
      model.fail("CONFIG was not read");
      model.num_queues = 8;
    end
  endtask

  // table and credit set-up

  function automatic void refresh_handlers();
    all_handlers.delete();
    for (int q = 0; q < 16; q++) begin
      queue_handlers[q].delete();
      core_handlers[q].delete();
    end
    for (int h = 0; h < NUM_HANDLERS; h++) begin
      if (model.entry_valid(model.table_value[h]) && !model.table_uncertain[h]) begin
        all_handlers.push_back(h);
        queue_handlers[model.table_value[h][30:27]].push_back(h);
        core_handlers[model.table_value[h][26:23]].push_back(h);
      end
    end
  endfunction

  task automatic write_entry(int handler, bit valid, int queue, int core, int handler_address);
    write_register(REG_TABLE + 12'(4 * handler), table_entry(valid, queue, core, handler_address));
  endtask

  // handler h goes to queue h mod NUM_QUEUES and to a core that does not follow the queue
  task automatic load_handlers(int count, int first = 0);
    int h;
    for (int i = 0; i < count; i++) begin
      h = first + i;
      write_entry(h, 1'b1, h % model.num_queues, (h / model.num_queues + 5 * h) % 16, random.below(1 << 23));
    end
    refresh_handlers();
  endtask

  task automatic set_limit(int core, int value);
    write_register(REG_CREDIT_LIMIT + 12'(4 * core), 32'(value));
  endtask

  task automatic set_all_limits(int value);
    for (int c = 0; c < NUM_CORES; c++) begin
      set_limit(c, value);
    end
  endtask

  // in-use counts equal what the host holds once nothing is on its way
  task automatic check_credits_quiet();
    bit hold;
    int ready;
    logic [31:0] data;
    logic [1:0] response;

    hold = host.hold_returns;
    ready = host.ready_percent;
    host.hold_returns = 1'b1;
    host.ready_percent = 100;
    wait_cycles(4);
    wait_quiet();
    for (int c = 0; c < NUM_CORES; c++) begin
      read_register(REG_CREDIT_IN_USE + 12'(4 * c), data, response, 1'b1);
    end
    host.hold_returns = hold;
    host.ready_percent = ready;
  endtask

  task automatic check_counters();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_check(REG_ERROR + 12'(4 * i));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      write_register(REG_ERROR + 12'(4 * i), control_random.next());
    end
  endtask

  task automatic return_all_credits();
    longint start;
    host.hold_returns = 1'b0;
    host.return_percent = 100;
    host.ready_percent = 100;
    start = cycle;
    while (host.total_returnable() != 0 || host.credit_valid) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        model.fail("bench: credits not returned");
        return;
      end
    end
  endtask

  task automatic finish_run();
    wait_idle(50000, "final traffic");
    read_check(REG_TABLE + 12'(4 * SENTINEL_HANDLER));
    check_credits_quiet();
    check_counters();
    return_all_credits();
    wait_cycles(8);
    if (model.failures == 0) begin
      $display("%s: %0d packets, %0d ingress beats, %0d dispatch beats in %0d cycles", test_name, model.packets,
               ingress_beats, dispatch_beats, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, model.failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // traffic

  function automatic int pick(int handlers[$]);
    return handlers[random.below(handlers.size())];
  endfunction

  function automatic int pick_length(int low, int high);
    int draw;
    if (low != 0 || high != MAX_LENGTH) begin
      return random.range(low, high);
    end
    draw = random.below(10);
    if (draw < 4) return random.range(0, 24);
    if (draw < 7) return random.range(25, 120);
    return random.range(121, MAX_LENGTH);
  endfunction

  function automatic void send_traffic(int messages, int handlers[$], int length_low, int length_high,
                                       int source_low, int source_high, int batch_low, int batch_high,
                                       int context_mask = 15);
    amu_batch batch;
    int made;
    int count;
    int context_id;

    made = 0;
    context_id = random.below(4);
    while (made < messages) begin
      do begin
        context_id = (context_id + 1) % 4;
      end while (!context_mask[context_id]);
      batch = new(context_id);
      count = random.range(batch_low, batch_high);
      for (int i = 0; i < count && made < messages; i++) begin
        batch.add_message(random, pick(handlers), random.range(source_low, source_high),
                          pick_length(length_low, length_high));
        made++;
      end
      transport.push(batch);
    end
  endfunction

  function automatic void send_one(int context_id, int handler, int source, int length);
    amu_batch batch;
    batch = new(context_id);
    batch.add_message(random, handler, source, length);
    transport.push(batch);
  endfunction

  // rates over a window, in beats or messages per 100 cycles
  task automatic measure(int window, output real ingress_rate, output real dispatch_rate, output real packet_rate);
    longint ingress_start;
    longint dispatch_start;
    longint packet_start;

    ingress_start = ingress_beats;
    dispatch_start = dispatch_beats;
    packet_start = model.packets;
    wait_cycles(window);
    ingress_rate = 100.0 * real'(ingress_beats - ingress_start) / real'(window);
    dispatch_rate = 100.0 * real'(dispatch_beats - dispatch_start) / real'(window);
    packet_rate = 100.0 * real'(model.packets - packet_start) / real'(window);
    if (transport.backlog_bytes() == 0) begin
      model.fail("bench: the transport ran dry inside a measuring window");
    end
  endtask

  // handlers whose queues belong to one context, so that no two contexts write one queue
  function automatic void context_handlers(int context_id, ref int handlers[$]);
    handlers.delete();
    for (int q = context_id; q < model.num_queues; q += 4) begin
      for (int i = 0; i < queue_handlers[q].size(); i++) begin
        handlers.push_back(queue_handlers[q][i]);
      end
    end
  endfunction

  task automatic run_one_beat_rate(int handlers[$], int messages, output real rate);
    real ingress_rate;
    real dispatch_rate;
    longint start_packets;

    start_packets = model.packets;
    send_traffic(messages, handlers, 24, 24, 0, NUM_SOURCES - 1, 8, 40);
    while (model.packets == start_packets) begin
      @(posedge clk);
    end
    wait_cycles(200);
    measure(1000, ingress_rate, dispatch_rate, rate);
    wait_idle();
  endtask

  // interleaved: four contexts beat by beat, each on queues of its own; else one batch after another
  task automatic run_long_beat_rate(int messages, bit interleaved, output real rate);
    int handlers[$];
    real ingress_rate;
    real dispatch_rate;
    real packet_rate;
    longint start_packets;
    amu_batch batch;

    start_packets = model.packets;
    transport.mode = interleaved ? CONTEXT_RANDOM : CONTEXT_PER_BATCH;
    for (int i = 0; i < messages; i++) begin
      if (interleaved) begin
        context_handlers(i % 4, handlers);
        batch = new(i % 4);
      end else begin
        handlers = all_handlers;
        batch = new(random.below(4));
      end
      batch.add_message(random, pick(handlers), random.below(NUM_SOURCES), MAX_LENGTH);
      transport.push(batch);
    end
    while (model.packets == start_packets) begin
      @(posedge clk);
    end
    wait_cycles(200);
    measure(1000, ingress_rate, dispatch_rate, packet_rate);
    rate = (ingress_rate < dispatch_rate) ? ingress_rate : dispatch_rate;
    $display("long messages spread over the queues, %0s: ingress %0.1f, dispatch %0.1f beats per 100 cycles",
             interleaved ? "contexts interleaved" : "batches in turn", ingress_rate, dispatch_rate);
    wait_idle();
    transport.mode = CONTEXT_RANDOM;
  endtask

  function automatic string lengths_text(int lengths[$]);
    string text;
    text = $sformatf("%0d", lengths[0]);
    for (int i = 1; i < lengths.size(); i++) begin
      text = $sformatf("%s, %0d", text, lengths[i]);
    end
    return text;
  endfunction

  function automatic string contexts_text(bit interleaved);
    if (interleaved) begin
      return " on interleaved contexts";
    end
    return "";
  endfunction

  // messages of the lengths given, in turn or at random, spread over the queues, in messages per 100 cycles
  task automatic run_length_rate(int lengths[$], bit in_turn, bit interleaved, output real rate);
    amu_batch batch;
    real ingress_rate;
    real dispatch_rate;
    real packet_rate;
    real message_rate;
    longint start_packets;
    longint start_completed;

    start_packets = model.packets;
    transport.mode = interleaved ? CONTEXT_RANDOM : CONTEXT_PER_BATCH;
    for (int b = 0; b < 24; b++) begin
      batch = new(b % 4);
      for (int i = 0; i < 40; i++) begin
        batch.add_message(random, pick(all_handlers), random.below(NUM_SOURCES),
                          lengths[in_turn ? i % lengths.size() : random.below(lengths.size())]);
      end
      transport.push(batch);
    end
    while (model.packets == start_packets) begin
      @(posedge clk);
    end
    wait_cycles(100);
    start_completed = model.completed;
    measure(500, ingress_rate, dispatch_rate, packet_rate);
    message_rate = 100.0 * real'(model.completed - start_completed) / 500.0;
    rate = (message_rate < packet_rate) ? message_rate : packet_rate;
    wait_idle();
    transport.mode = CONTEXT_RANDOM;
  endtask

  function automatic void host_prompt();
    host.ready_percent = 100;
    host.return_percent = 100;
    host.return_max = 15;
    host.hold_returns = 1'b0;
    host.largest_first = 1'b1;
  endfunction

  // runs

  task automatic test_workload();
    real one_queue_rate;
    real spread_rate;
    real serial_rate;
    real interleaved_rate;
    real beat_rate;
    real message_rate;
    real length_rate;
    real crossing_rate;
    int lengths[$];

    load_handlers(64);
    set_all_limits(255);
    host_prompt();
    transport.mode = CONTEXT_RANDOM;
    transport.idle_percent = 0;

    // latency bounds while the host is ready, credits stay and every packet is one beat
    model.keep_recent = 1'b1;
    run_one_beat_rate(queue_handlers[0], 1600, one_queue_rate);
    check_recent("one-beat messages to one queue");
    run_one_beat_rate(all_handlers, 1600, spread_rate);
    check_recent("one-beat messages spread over the queues");
    model.keep_recent = 1'b0;
    $display("one-beat messages: one queue %0.1f, spread %0.1f per 100 cycles", one_queue_rate, spread_rate);
    run_long_beat_rate(180, 1'b0, serial_rate);
    run_long_beat_rate(180, 1'b1, interleaved_rate);
    beat_rate = (serial_rate < interleaved_rate) ? serial_rate : interleaved_rate;

    // messages that stay within a beat, one a cycle
    model.keep_recent = 1'b1;
    for (int kind = 0; kind < 6; kind++) begin
      case (kind)
        0: lengths = '{0};
        1: lengths = '{8};
        2: lengths = '{24};
        3: lengths = '{0, 0, 0, 0, 24};
        4: lengths = '{8, 8, 24};
        default: lengths = '{16, 0};
      endcase
      for (int interleaved = 0; interleaved < 2; interleaved++) begin
        run_length_rate(lengths, 1'b1, interleaved, length_rate);
        check_recent($sformatf("messages of %s argument bytes%s", lengths_text(lengths), contexts_text(interleaved)));
        if (length_rate < 99.0) begin
          model.fail($sformatf("messages of %s argument bytes%s: %0.1f per 100 cycles, at least 99 required",
                               lengths_text(lengths), contexts_text(interleaved), length_rate));
        end
      end
    end

    crossing_sweep(crossing_rate);
    model.keep_recent = 1'b0;

    // mixed traffic for activity
    host.ready_percent = 90;
    host.return_percent = 60;
    host.return_max = 4;
    host.largest_first = 1'b0;
    set_limit(3, 6);
    set_limit(9, 2);
    send_traffic(1500, all_handlers, 0, MAX_LENGTH, 0, NUM_SOURCES - 1, 1, 24);
    wait_idle(50000, "mixed traffic");

    message_rate = (one_queue_rate < spread_rate) ? one_queue_rate : spread_rate;
    $display("FIGURE msg_rate_pct %0.1f", message_rate);
    $display("FIGURE beat_rate_pct %0.1f", beat_rate);
    $display("FIGURE serial_beat_rate_pct %0.1f", serial_rate);
    $display("FIGURE interleaved_beat_rate_pct %0.1f", interleaved_rate);
    $display("FIGURE crossing_msg_rate_pct %0.1f", crossing_rate);
    report_bounds(1'b0, 1'b1);
  endtask

  // messages of the lengths given back to back, each to the next queue in turn, from one context or from four
  // interleaved beat by beat. the rate is messages accepted at ingress per 100 cycles over a steady window.
  task automatic run_crossing_rate(int lengths[$], int contexts, output real rate);
    localparam int BATCH_MESSAGES = 40;
    localparam int BATCHES = 16;
    localparam int WINDOW = 500;
    amu_batch batch;
    int queue;
    int count;
    longint start_completed;

    transport.mode = CONTEXT_ROUND_ROBIN;
    queue = 0;
    for (int b = 0; b < BATCHES; b++) begin
      batch = new(b % contexts);
      for (int i = 0; i < BATCH_MESSAGES; i++) begin
        count = queue_handlers[queue].size();
        batch.add_message(random, queue_handlers[queue][random.below(count)], random.below(NUM_SOURCES),
                          lengths[i % lengths.size()]);
        queue = (queue + 1) % model.num_queues;
      end
      transport.push(batch);
    end

    start_completed = model.completed;
    while (model.completed == start_completed) begin
      @(posedge clk);
    end
    wait_cycles(64);
    start_completed = model.completed;
    wait_cycles(WINDOW);
    rate = 100.0 * real'(model.completed - start_completed) / real'(WINDOW);
    for (int x = 0; x < contexts; x++) begin
      if (!transport.has_data(x)) begin
        model.fail($sformatf("bench: context %0d ran dry inside a measuring window", x));
      end
    end
    wait_idle();
    transport.mode = CONTEXT_RANDOM;
  endtask

  // every length from 0 to 24 argument bytes, and two mixes, from one context and from four; the lowest rate
  // is the figure
  task automatic crossing_sweep(output real lowest);
    int lengths[$];
    real single;
    real interleaved;
    string worst;

    lowest = 100.0;
    worst = "none";
    for (int kind = 0; kind <= 26; kind++) begin
      case (kind)
        25: lengths = '{0, 24};
        26: lengths = '{0, 8, 16, 24};
        default: lengths = '{kind};
      endcase
      run_crossing_rate(lengths, 1, single);
      check_recent($sformatf("crossing, messages of %s argument bytes from one context", lengths_text(lengths)));
      run_crossing_rate(lengths, 4, interleaved);
      check_recent($sformatf("crossing, messages of %s argument bytes from four contexts", lengths_text(lengths)));
      $display("crossing, messages of %s argument bytes: one context %0.1f, four contexts %0.1f per 100 cycles",
               lengths_text(lengths), single, interleaved);
      if (single < lowest) begin
        lowest = single;
        worst = $sformatf("%s argument bytes from one context", lengths_text(lengths));
      end
      if (interleaved < lowest) begin
        lowest = interleaved;
        worst = $sformatf("%s argument bytes from four contexts", lengths_text(lengths));
      end
    end
    $display("crossing: lowest %0.1f messages per 100 cycles, %s", lowest, worst);
  endtask

  // latency bounds

  function automatic string latency_class(int index);
    return (index == 0) ? "uncontended" : "contended";
  endfunction

  function automatic void check_bound(string what, amu_message message);
    int index;
    int limit;
    index = message.contended ? 1 : 0;
    limit = message.contended ? CONTENDED_LATENCY_LIMIT : LATENCY_LIMIT;
    latency_count[index]++;
    if (message.latency > latency_largest[index]) begin
      latency_largest[index] = message.latency;
      latency_worst[index] = $sformatf("%s, %s", what, message.describe());
    end
    if (message.latency > limit) begin
      model.fail($sformatf("%s: %s message, latency %0d cycles, at most %0d (%s)", what, latency_class(index),
                           message.latency, limit, message.describe()));
    end
  endfunction

  // every message kept since the last check, once it has been dispatched
  function automatic void check_recent(string what);
    foreach (model.recent[i]) begin
      check_bound(what, model.recent[i]);
    end
    model.recent.delete();
  endfunction

  // a run that sends no message of a class that it should hold cannot check that bound
  function automatic void report_bounds(bit want_uncontended, bit want_contended);
    bit wanted;
    for (int index = 0; index < 2; index++) begin
      wanted = (index == 0) ? want_uncontended : want_contended;
      if (latency_count[index] == 0) begin
        $display("latency bound, %s: no message", latency_class(index));
        if (wanted) begin
          model.fail($sformatf("latency bound: no %s message was checked", latency_class(index)));
        end
      end else begin
        $display("latency bound, %s: %0d messages, largest %0d cycles (%s)", latency_class(index),
                 latency_count[index], latency_largest[index], latency_worst[index]);
      end
    end
    if (latency_count[0] + latency_count[1] == 0) begin
      model.fail("latency bound: no message was checked");
    end
  endfunction

  // the bound of each class, and exactly 9 for a lone message and 8 + k for the k-th message of a one-beat batch
  task automatic check_latencies(string what, longint first, bit lone, bit one_beat);
    int expected;
    foreach (model.recent[i]) begin
      check_bound(what, model.recent[i]);
      expected = lone ? 9 : one_beat ? 9 + int'(model.recent[i].number - first) : 0;
      if (expected != 0 && model.recent[i].latency != expected) begin
        model.fail($sformatf("%s: latency %0d cycles, expected %0d (%s)", what, model.recent[i].latency, expected,
                             model.recent[i].describe()));
      end
    end
    model.recent.delete();
  endtask

  task automatic latency_case(int context_id, int handlers[$], int sources[$], int lengths[$]);
    amu_batch batch;
    longint first;
    batch = new(context_id);
    foreach (lengths[i]) begin
      batch.add_message(random, handlers[i % handlers.size()], sources[i % sources.size()], lengths[i]);
    end
    first = model.completed;
    model.recent.delete();
    transport.push(batch);
    wait_idle(2000, "latency case");
    check_latencies($sformatf("batch of %s argument bytes on context %0d", lengths_text(lengths), context_id), first,
                    lengths.size() == 1, batch.size() <= 32);
    wait_cycles(random.range(4, 12));
  endtask

  // a burst message of one dispatch beat shares its queue with one other at most and has a source of its
  // own, so no grant waits for another. a longer message is parked in the last queue, whose core gets no
  // credit until the others have left, so that its extra beats hold no one up.
  function automatic bit burst_add(amu_batch batch, int length);
    int queue;
    int free[$];
    if (8 + length > 32) begin
      if (burst_parked >= 6) begin
        return 1'b0;
      end
      queue = model.num_queues - 1;
      burst_parked++;
    end else begin
      for (int q = 0; q < model.num_queues - 1; q++) begin
        if (burst_used[q] < 2) begin
          free.push_back(q);
        end
      end
      if (free.size() == 0) begin
        return 1'b0;
      end
      queue = free[random.below(free.size())];
      burst_used[queue]++;
    end
    batch.add_message(random, burst_handler[queue], 256 + burst_source, length);
    burst_source = (burst_source + 1) % 256;
    return 1'b1;
  endfunction

  function automatic void burst_begin();
    foreach (burst_used[q]) begin
      burst_used[q] = 0;
    end
    model.recent.delete();
  endfunction

  function automatic amu_batch burst_batch(int context_id, int lengths[$], int beats = -1);
    amu_batch batch;
    batch = new(context_id);
    foreach (lengths[i]) begin
      if (!burst_add(batch, lengths[i])) begin
        model.fail("bench: burst has no room for its messages");
      end
    end
    batch.pause_beats = beats;
    return batch;
  endfunction

  function automatic amu_batch burst_rest(int context_id);
    amu_batch item;
    item = new(context_id);
    item.resume = 1'b1;
    return item;
  endfunction

  function automatic amu_batch burst_gap(int cycles);
    amu_batch item;
    item = new(0);
    item.idle_cycles = cycles;
    return item;
  endfunction

  // a context other than both given
  function automatic int next_context(int first, int second);
    int x;
    x = (second + 1) % 4;
    if (x == first) begin
      x = (x + 1) % 4;
    end
    return x;
  endfunction

  // another context's beat: four headers, one, two, or one with a tail
  function automatic int_queue_t other_lengths(int kind);
    case (kind)
      0: return '{0, 0, 0, 0};
      1: return '{24};
      2: return '{8, 8};
      default: return '{0, 16};
    endcase
  endfunction

  task automatic release_parked();
    set_limit(PARKED_CORE, 255);
    wait_idle(4000, "parked messages");
    model.recent.delete();
    set_limit(PARKED_CORE, 0);
    burst_parked = 0;
  endtask

  task automatic burst_end(string what);
    longint start;
    start = cycle;
    while (transport.busy() || model.pending != burst_parked || !model.dispatch_idle()) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        model.fail($sformatf("%s: not dispatched after 2000 cycles", what));
        break;
      end
    end
    check_latencies(what, 0, 1'b0, 1'b0);
    if (burst_parked >= 4) begin
      release_parked();
    end
    wait_cycles(random.range(1, 6));
  endtask

  // whole batches, first beats, the rest of a batch and idle cycles, in the order given
  task automatic latency_sequence(string what, amu_batch items[$]);
    transport.mode = CONTEXT_IN_ORDER;
    foreach (items[i]) begin
      transport.push_ordered(items[i]);
    end
    burst_end(what);
    transport.mode = CONTEXT_RANDOM;
  endtask

  task automatic latency_burst(int contexts, int idle_percent);
    amu_batch batch;
    amu_batch batches[$];
    int first_context;
    int length;
    int draw;

    burst_begin();
    first_context = random.below(4);
    for (int i = 0; i < contexts; i++) begin
      batch = new((first_context + i) % 4);
      for (int m = random.range(1, 7); m > 0; m--) begin
        draw = random.below(20);
        if (draw < 5) begin
          length = 0;
        end else if (draw < 8) begin
          length = 24;
        end else if (draw < 17) begin
          length = random.range(1, 23);
        end else begin
          length = random.range(25, (draw == 19) ? MAX_LENGTH : 72);
        end
        void'(burst_add(batch, length));
      end
      if (batch.size() > 0) begin
        batches.push_back(batch);
      end
    end
    transport.mode = random.below(3);
    transport.idle_percent = idle_percent;
    foreach (batches[i]) begin
      transport.push(batches[i]);
    end
    burst_end($sformatf("burst on %0d contexts", contexts));
    transport.idle_percent = 0;
  endtask

  // a one-step beat on the port behind a beat of three or four headers
  task automatic latency_waiting_beat(int ahead_context, int waiting_context, int headers, bit crossing);
    amu_batch items[$];
    int ahead[$];
    int waiting[$];
    string kind;
    string what;

    repeat (headers) begin
      ahead.push_back(0);
    end
    waiting = crossing ? '{40} : '{24};
    kind = crossing ? "one step and no write" : "one step and one write";
    what = $sformatf("beat of %s on context %0d waiting behind %0d headers on context %0d", kind, waiting_context,
                     headers, ahead_context);
    burst_begin();
    items.push_back(burst_batch(ahead_context, ahead));
    items.push_back(burst_batch(waiting_context, waiting, crossing ? 1 : -1));
    if (crossing) begin
      items.push_back(burst_rest(waiting_context));
    end
    waiting_cases++;
    latency_sequence(what, items);
  endtask

  // the same beat behind a beat of three or four headers whose batch goes on, with a first beat ahead or not
  task automatic latency_waiting_chain(int first_context, int chain_context, int waiting_context, int first_headers,
                                       int chain_headers, bit crossing);
    amu_batch items[$];
    int first[$];
    int chain[$];
    int waiting[$];
    string kind;
    string what;

    repeat (first_headers) begin
      first.push_back(0);
    end
    repeat (chain_headers - 1) begin
      chain.push_back(0);
    end
    chain.push_back(24);
    waiting = crossing ? '{40} : '{24};
    kind = crossing ? "one step and no write" : "one step and one write";
    what = $sformatf("beat of %s on context %0d waiting behind %0d headers on context %0d", kind, waiting_context,
                     chain_headers, chain_context);
    if (first_headers > 0) begin
      what = $sformatf("%s and %0d on context %0d", what, first_headers, first_context);
    end
    burst_begin();
    if (first_headers > 0) begin
      items.push_back(burst_batch(first_context, first));
    end
    items.push_back(burst_batch(chain_context, chain, 1));
    items.push_back(burst_batch(waiting_context, waiting, crossing ? 1 : -1));
    items.push_back(burst_rest(chain_context));
    if (crossing) begin
      items.push_back(burst_rest(waiting_context));
    end
    waiting_cases++;
    latency_sequence(what, items);
  endtask

  // a beat of two steps whose batch goes on, from the lengths of its batch; every kind but the last needs the
  // beat before it
  function automatic int_queue_t two_step_lengths(int kind);
    case (kind)
      0: return '{8, 16, 0, 8};
      1: return '{0, 32, 8};
      2: return '{20, 4, 16};
      default: return '{0, 16};
    endcase
  endfunction

  function automatic string two_step_text(int kind);
    case (kind)
      0: return "the end of a message and two headers";
      1: return "the end of a message across a slot beat and a header";
      2: return "a header across beats and a header";
      default: return "two headers";
    endcase
  endfunction

  // One or two beats of one step and two writes (the end of a message and an 8-byte message) go straight ahead of
  // the beat of two steps after an empty ingress, and a one-step beat waits behind it.
  task automatic latency_waiting_two_steps(int ahead_contexts[$], int chain_context, int waiting_context, int kind,
                                           bit crossing);
    amu_batch items[$];
    int chain[$];
    string kind_text;
    string what;

    chain = two_step_lengths(kind);
    chain.push_back((waiting_context != chain_context) ? 0 : crossing ? 40 : 24);
    kind_text = crossing ? "one step and no write" : "one step and one write";
    what = $sformatf("beat of %s on context %0d waiting behind %s on context %0d", kind_text, waiting_context,
                     two_step_text(kind), chain_context);
    foreach (ahead_contexts[i]) begin
      if (i == 0) begin
        what = $sformatf("%s and beats of two writes on context %0d", what, ahead_contexts[i]);
      end else begin
        what = $sformatf("%s and %0d", what, ahead_contexts[i]);
      end
    end

    // first beats, then an empty ingress
    burst_begin();
    foreach (ahead_contexts[i]) begin
      items.push_back(burst_batch(ahead_contexts[i], '{8, 20, 0}, 1));
    end
    if (kind != 3) begin
      items.push_back(burst_batch(chain_context, chain, 1));
    end
    items.push_back(burst_gap(8));

    foreach (ahead_contexts[i]) begin
      items.push_back(burst_rest(ahead_contexts[i]));
    end
    if (kind != 3) begin
      items.push_back(burst_rest(chain_context));
      items[items.size() - 1].pause_beats = 1;
    end else begin
      items.push_back(burst_batch(chain_context, chain, 1));
    end
    if (waiting_context != chain_context) begin
      items.push_back(burst_batch(waiting_context, crossing ? '{40} : '{24}, crossing ? 1 : -1));
    end
    items.push_back(burst_rest(chain_context));
    if (crossing && waiting_context != chain_context) begin
      items.push_back(burst_rest(waiting_context));
    end
    waiting_cases++;
    latency_sequence(what, items);
  endtask

  // a batch of the stall cases, its first messages to the stalled queue and the rest to the queues below it in turn
  function automatic amu_batch stall_batch(int context_id, int lengths[$], int beats, int stalled_count,
                                           int stalled_queue, inout int serial);
    amu_batch batch;
    int queue;
    int source;
    batch = new(context_id);
    foreach (lengths[i]) begin
      if (i < stalled_count) begin
        queue = stalled_queue;
        source = 128 + serial % 64;
      end else begin
        queue = serial % (model.num_queues - 2);
        source = 192 + serial % 64;
      end
      batch.add_message(random, burst_handler[queue], source, lengths[i]);
      serial++;
    end
    batch.pause_beats = beats;
    return batch;
  endfunction

  function automatic string stall_text(int arrangement);
    case (arrangement)
      0: return "three headers behind a waiting header";
      1: return "four headers behind a waiting header";
      2: return "four headers, the first waiting";
      3: return "three headers behind a waiting last write";
      default: return "four headers behind a waiting last write";
    endcase
  endfunction

  // The stalled queue's FIFO is full and its core has no credit, so an operation for it waits in allocation:
  // a one-beat message's header in a beat ahead, the first of four headers in the beat itself, or a two-beat
  // message's last write in a tail beat ahead. The finder stands still behind it while a beat of two steps of
  // another context and a one-step beat follow, until the bench returns one credit of the stalled core at one
  // of five points.
  task automatic latency_waiting_stalled(int arrangement, int stalled_context, int ahead_context,
                                         int chain_context, int waiting_context, int kind, bit crossing,
                                         int return_point, int stalled_queue, inout int serial);
    amu_batch items[$];
    int stalled[$];
    int chain[$];
    int accepted[$];
    int first_beats;
    int chain_index;
    int edges;
    bit requested;
    longint start;
    string return_text;
    string kind_text;
    string what;

    chain = two_step_lengths(kind);
    chain.push_back((waiting_context != chain_context) ? 0 : crossing ? 40 : 24);
    repeat ((arrangement == 0 || arrangement == 3) ? 3 : 4) begin
      stalled.push_back(0);
    end
    case (return_point)
      0: return_text = "after the waiting beat";
      1: return_text = "with the beat of two steps";
      2: return_text = "with the beat of headers";
      3: return_text = "eight cycles after the first beats";
      default: return_text = "five cycles after the first beats";
    endcase
    kind_text = crossing ? "one step and no write" : "one step and one write";
    what = $sformatf("beat of %s on context %0d waiting behind %s on context %0d, finder standing still on %s on context %0d",
                     kind_text, waiting_context, two_step_text(kind), chain_context, stall_text(arrangement),
                     stalled_context);
    if (arrangement != 2) begin
      what = $sformatf("%s and %0d", what, ahead_context);
    end
    what = $sformatf("%s, credit returned %s", what, return_text);

    // first beats, then an empty ingress
    burst_begin();
    if (arrangement >= 3) begin
      items.push_back(stall_batch(ahead_context, '{32}, 1, 1, stalled_queue, serial));
    end
    if (kind != 3) begin
      items.push_back(stall_batch(chain_context, chain, 1, 0, stalled_queue, serial));
    end
    first_beats = items.size();
    items.push_back(burst_gap(8));

    if (arrangement <= 1) begin
      items.push_back(stall_batch(ahead_context, '{0}, -1, 1, stalled_queue, serial));
    end else if (arrangement >= 3) begin
      items.push_back(burst_rest(ahead_context));
    end
    items.push_back(stall_batch(stalled_context, stalled, -1, (arrangement == 2) ? 1 : 0, stalled_queue, serial));
    if (kind != 3) begin
      items.push_back(burst_rest(chain_context));
      items[items.size() - 1].pause_beats = 1;
    end else begin
      items.push_back(stall_batch(chain_context, chain, 1, 0, stalled_queue, serial));
    end
    if (waiting_context != chain_context) begin
      items.push_back(stall_batch(waiting_context, crossing ? '{40} : '{24}, crossing ? 1 : -1, 0, stalled_queue,
                                  serial));
    end
    items.push_back(burst_rest(chain_context));
    if (crossing && waiting_context != chain_context) begin
      items.push_back(burst_rest(waiting_context));
    end
    transport.mode = CONTEXT_IN_ORDER;
    foreach (items[i]) begin
      transport.push_ordered(items[i]);
    end

    chain_index = first_beats + ((arrangement == 2) ? 1 : 2);
    edges = 0;
    requested = 1'b0;
    while (accepted.size() <= chain_index + 1 && edges < 300) begin
      @(posedge clk);
      edges++;
      if (ing_tvalid && ing_tready === 1'b1) begin
        accepted.push_back(edges);
      end
      if (!requested && ((return_point == 4 && edges == first_beats + 5) ||
                         (return_point == 3 && edges == first_beats + 8) ||
                         (return_point == 2 && accepted.size() == chain_index) ||
                         (return_point == 1 && accepted.size() == chain_index + 1))) begin
        host.force_return(stalled_queue, 1);
        requested = 1'b1;
      end
      if (!requested && edges == 150) begin
        host.force_return(stalled_queue, 1);
        requested = 1'b1;
      end
    end
    if (!requested) begin
      host.force_return(stalled_queue, 1);
    end

    if (accepted.size() <= chain_index + 1) begin
      model.fail($sformatf("%s: not accepted within 300 cycles", what));
    end

    // the stalled queue full again, everything else dispatched
    start = cycle;
    while (transport.busy() || !model.dispatch_idle() || model.pending_per_core[stalled_queue] != 8 ||
           model.outstanding[stalled_queue] != 1 ||
           model.pending != model.pending_per_core[stalled_queue] + model.pending_per_core[PARKED_CORE]) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        model.fail($sformatf("%s: not dispatched after 2000 cycles", what));
        break;
      end
    end
    model.recent.delete();
    wait_cycles(random.range(1, 4));
    transport.mode = CONTEXT_RANDOM;
  endtask

  // The stalled queue keeps its eight FIFO entries and its core's one credit in use from case to case, since
  // each case's return lets one message go and the case's own waiting message takes the entry. The cases'
  // messages wait behind the stalled queue, so their latencies are not checked.
  task automatic latency_stalled_finder();
    amu_batch fill;
    int stalled_queue;
    int serial;
    int count;
    int stalled_context;
    int chain_context;
    int ahead_context;
    int waiting_context;
    longint start;

    stalled_queue = model.num_queues - 2;
    serial = 0;
    count = 0;
    set_limit(stalled_queue, 1);
    host.keep[stalled_queue] = 1'b1;
    fill = stall_batch(0, '{0, 0, 0, 0, 0, 0, 0, 0, 0}, -1, 9, stalled_queue, serial);
    transport.push(fill);
    start = cycle;
    while (transport.busy() || model.pending_per_core[stalled_queue] != 8 || model.outstanding[stalled_queue] != 1) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        model.fail("bench: stalled queue not filled after 2000 cycles");
        break;
      end
    end
    wait_cycles(16);
    model.recent.delete();

    for (int arrangement = 0; arrangement < 5; arrangement++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int return_point = 0; return_point < 5; return_point++) begin
          for (int placement = 0; placement < 4; placement++) begin
            stalled_context = count % 4;
            chain_context = (stalled_context + 1 + (count / 4) % 3) % 4;
            ahead_context = next_context(stalled_context, chain_context);
            waiting_context = (placement < 2) ? chain_context : (placement == 2) ? stalled_context : ahead_context;
            latency_waiting_stalled(arrangement, stalled_context, ahead_context, chain_context, waiting_context, kind,
                                    placement % 2 == 1, return_point, stalled_queue, serial);
            count++;
          end
        end
      end
    end

    host.keep[stalled_queue] = 1'b0;
    set_limit(stalled_queue, 255);
    start = cycle;
    while (model.pending != model.pending_per_core[PARKED_CORE] || !model.dispatch_idle()) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        model.fail("bench: stalled queue not dispatched after 4000 cycles");
        break;
      end
    end
    model.recent.delete();
    $display("latency: %0d beats behind a beat of two steps while a queue's FIFO was full", count);
  endtask

  task automatic latency_sequences();
    amu_batch items[$];
    int lengths[$];
    int ahead_contexts[$];
    int four[$];
    int other;
    int start;
    int position;

    for (int q = 0; q < model.num_queues; q++) begin
      burst_handler[q] = 100 + q;
      write_entry(100 + q, 1'b1, q, (q == model.num_queues - 1) ? PARKED_CORE : q, 5000 + q);
    end
    refresh_handlers();
    set_limit(PARKED_CORE, 0);
    burst_parked = 0;
    burst_source = 0;
    four = '{0, 0, 0, 0};

    // idle cycles after a one-header beat while the finder is busy
    for (int x = 0; x < 4; x++) begin
      for (int ahead = 0; ahead < 3; ahead++) begin
        for (int idle = 1; idle <= 3; idle++) begin
          burst_begin();
          items.delete();
          items.push_back(burst_batch(x, four));
          if (ahead > 0) begin
            items.push_back(burst_batch((x + 1) % 4, other_lengths(2 * ahead - 2)));
          end
          lengths = '{24};
          items.push_back(burst_batch((x + 2) % 4, lengths));
          items.push_back(burst_gap(idle));
          items.push_back(burst_batch((x + 3) % 4, four));
          latency_sequence("idle cycle behind a one-header beat", items);
        end
      end
    end

    // a last beat that starts with a tail, behind another context
    for (int x = 0; x < 4; x++) begin
      for (int tail = 1; tail <= 24; tail++) begin
        start = (tail < 8) ? 8 : tail;
        lengths = '{start - 8, 24 + tail - start};
        for (int p = tail; p + 8 <= 32; p += 8) begin
          lengths.push_back(0);
        end
        other = (x + 1 + random.below(3)) % 4;
        burst_begin();
        items.delete();
        items.push_back(burst_batch(x, lengths, 1));
        items.push_back(burst_batch(other, other_lengths(random.below(4))));
        items.push_back(burst_rest(x));
        items.push_back(burst_batch(next_context(x, other), four));
        latency_sequence($sformatf("tail of %0d bytes in a last beat", tail), items);
      end
    end

    // a header across beats, another context between them
    for (int x = 0; x < 4; x++) begin
      for (int offset = 25; offset < 32; offset++) begin
        for (int i = 0; i < 5; i++) begin
          lengths = '{offset - 8, (i < 4) ? 8 * i : random.range(1, 24)};
          position = offset + 8 + lengths[1] - 32;
          for (int p = position; p + 8 <= 32; p += 8) begin
            lengths.push_back(0);
          end
          other = (x + 1 + random.below(3)) % 4;
          burst_begin();
          items.delete();
          items.push_back(burst_batch(x, lengths, 1));
          if (random.chance(25)) begin
            items.push_back(burst_gap(random.range(1, 3)));
          end else begin
            items.push_back(burst_batch(other, other_lengths(random.below(4))));
          end
          items.push_back(burst_rest(x));
          items.push_back(burst_batch(next_context(x, other), four));
          latency_sequence($sformatf("header across beats at byte %0d", offset), items);
        end
      end
    end

    // headers with one byte in the beat before and 24 argument bytes
    for (int x = 0; x < 4; x++) begin
      for (int chain = 1; chain <= 3; chain++) begin
        for (int split = 0; split < 2; split++) begin
          lengths = '{23};
          for (int i = 0; i < chain; i++) begin
            lengths.push_back(24);
          end
          lengths.push_back(0);
          lengths.push_back(0);
          other = (x + 1 + random.below(3)) % 4;
          burst_begin();
          items.delete();
          items.push_back(burst_batch(x, lengths, split ? chain : chain + 1));
          items.push_back(burst_batch(other, other_lengths(random.below(4))));
          items.push_back(burst_rest(x));
          items.push_back(burst_batch(next_context(x, other), four));
          latency_sequence("one-byte headers with 24 argument bytes", items);
        end
      end
    end

    // five writes: a tail across a slot beat, then headers from byte 8 or earlier
    for (int x = 0; x < 4; x++) begin
      for (int header = 0; header < 8; header++) begin
        for (int tail = header + 1; tail <= 8; tail++) begin
          lengths.delete();
          if (header > 0) begin
            lengths.push_back(24 + header);
          end
          lengths.push_back(24 - header + tail);
          for (int p = tail; p + 8 <= 32; p += 8) begin
            lengths.push_back(0);
          end
          other = (x + 1 + random.below(3)) % 4;
          burst_begin();
          items.delete();
          items.push_back(burst_batch(x, lengths, (header > 0) ? 2 : 1));
          items.push_back(burst_batch(other, other_lengths(random.below(4))));
          items.push_back(burst_rest(x));
          items.push_back(burst_batch(next_context(x, other), four));
          latency_sequence($sformatf("five writes after a header at byte %0d", header), items);
        end
      end
    end

    // a one-step beat waiting behind three or four headers
    for (int x = 0; x < 4; x++) begin
      for (int other = 1; other < 4; other++) begin
        for (int headers = 3; headers <= 4; headers++) begin
          latency_waiting_beat(x, (x + other) % 4, headers, 1'b0);
          latency_waiting_beat(x, (x + other) % 4, headers, 1'b1);
        end
      end
    end

    // the same beat behind a beat of three or four headers alone, whose unknown cost admits no beat
    for (int x = 0; x < 4; x++) begin
      for (int other = 1; other < 4; other++) begin
        for (int chain_headers = 3; chain_headers <= 4; chain_headers++) begin
          latency_waiting_chain(x, x, (x + other) % 4, 0, chain_headers, 1'b0);
          latency_waiting_chain(x, x, (x + other) % 4, 0, chain_headers, 1'b1);
        end
      end
    end

    // the same beat behind a first beat and a beat of three or four headers, three contexts
    for (int x = 0; x < 4; x++) begin
      for (int chain = 1; chain < 4; chain++) begin
        for (int other = 1; other < 4; other++) begin
          if (other == chain) begin
            continue;
          end
          for (int headers = 3; headers <= 4; headers++) begin
            for (int chain_headers = 3; chain_headers <= 4; chain_headers++) begin
              latency_waiting_chain(x, (x + chain) % 4, (x + other) % 4, headers, chain_headers, 1'b0);
              latency_waiting_chain(x, (x + chain) % 4, (x + other) % 4, headers, chain_headers, 1'b1);
            end
          end
        end
      end
    end

    // the same beat behind a beat of two steps, with one or two beats of two writes straight ahead of it
    for (int chain = 0; chain < 4; chain++) begin
      for (int ahead = 0; ahead < 4; ahead++) begin
        for (int second = -1; second < 4; second++) begin
          for (int waiting = 0; waiting < 4; waiting++) begin
            if (ahead == chain || second == chain || second == ahead || waiting == ahead || waiting == second) begin
              continue;
            end
            ahead_contexts = '{ahead};
            if (second >= 0) begin
              ahead_contexts.push_back(second);
            end
            for (int kind = 0; kind < 4; kind++) begin
              latency_waiting_two_steps(ahead_contexts, chain, waiting, kind, 1'b0);
              latency_waiting_two_steps(ahead_contexts, chain, waiting, kind, 1'b1);
            end
          end
        end
      end
    end

    // the same beat behind a beat of two steps while the finder stands still
    latency_stalled_finder();

    // the beat buffer filled while the port offers a beat every cycle
    latency_buffer_fill();

    // random bursts
    for (int i = 0; i < 600; i++) begin
      latency_burst(1 + i % 4, (i % 5 < 2) ? 30 : 0);
    end
    if (burst_parked > 0) begin
      release_parked();
    end
    set_limit(PARKED_CORE, 255);
  endtask

  // a one-beat message whose header has 1 to 7 bytes in one beat and the rest in the next beat of its
  // context, with other contexts' beats or idle cycles between the two
  task automatic latency_split_headers();
    amu_batch items[$];
    int lengths[$];
    int split_lengths[$];
    int x;
    int source;
    int found;
    int largest;
    int checked;
    longint start;
    string between;
    string what;

    largest = 0;
    checked = 0;
    for (int split = 1; split < 8; split++) begin
      split_lengths = '{0, 24 - split, 24, random.range(1, 23)};
      foreach (split_lengths[l]) begin
        for (int gap = 0; gap < 5; gap++) begin
          for (int tail = 0; tail < 2; tail++) begin
            x = (split + gap + l) % 4;
            lengths = '{24 - split, split_lengths[l]};
            if (tail) begin
              lengths.push_back(0);
            end
            source = 256 + (burst_source + 1) % 256;
            burst_begin();
            items.delete();
            if (gap == 0) begin
              items.push_back(burst_batch(x, lengths));
            end else begin
              items.push_back(burst_batch(x, lengths, 1));
              if (gap == 4) begin
                items.push_back(burst_gap(random.range(1, 3)));
              end else begin
                for (int g = 1; g <= gap; g++) begin
                  items.push_back(burst_batch((x + g) % 4, other_lengths(1 + random.below(3))));
                end
              end
              items.push_back(burst_rest(x));
            end
            if (gap == 0) begin
              between = "beats in a row";
            end else if (gap == 4) begin
              between = "idle cycles between";
            end else begin
              between = $sformatf("%0d beats of others between", gap);
            end
            what = $sformatf("header split %0d:%0d with %0d argument bytes, %s", split, 8 - split,
                             split_lengths[l], between);

            transport.mode = CONTEXT_IN_ORDER;
            foreach (items[i]) begin
              transport.push_ordered(items[i]);
            end
            found = -1;
            start = cycle;
            while (found < 0 && cycle - start < 2000) begin
              @(posedge clk);
              foreach (model.recent[i]) begin
                if (model.recent[i].source == source) begin
                  found = model.recent[i].latency;
                end
              end
            end
            if (found < 0) begin
              model.fail($sformatf("%s: the message with the split header was not dispatched", what));
            end else if (found > largest) begin
              largest = found;
            end
            checked++;
            burst_end(what);
            transport.mode = CONTEXT_RANDOM;
          end
        end
      end
    end
    $display("latency: %0d messages with split headers, largest %0d cycles", checked, largest);
  endtask

  // A header across beats whose first part follows straight after another context's header across
  // beats, so that the port tracks two straddled contexts with different lengths. Its second part comes
  // after one beat of a third context or one idle cycle, and four headers follow.
  task automatic latency_straddled_pairs();
    amu_batch items[$];
    int lengths[$];
    int ahead_lengths[$];
    int four[$];
    int ahead;
    int other;
    string between;

    four = '{0, 0, 0, 0};
    ahead_lengths = '{20, 5};
    for (int x = 0; x < 4; x++) begin
      ahead = (x + 3) % 4;
      other = (x + 1) % 4;
      for (int offset = 25; offset < 31; offset++) begin
        for (int idle = 0; idle < 2; idle++) begin
          lengths = '{offset - 8, 0};
          for (int p = offset - 24; p + 8 <= 32; p += 8) begin
            lengths.push_back(0);
          end
          burst_begin();
          items.delete();
          items.push_back(burst_batch(ahead, ahead_lengths, 1));
          items.push_back(burst_batch(x, lengths, 1));
          if (idle) begin
            items.push_back(burst_gap(1));
          end else begin
            items.push_back(burst_batch(other, other_lengths(1)));
          end
          items.push_back(burst_rest(x));
          items.push_back(burst_rest(ahead));
          items.push_back(burst_batch(ahead, four));
          between = idle ? "an idle cycle" : $sformatf("a beat of context %0d", other);
          latency_sequence($sformatf("header across beats at byte %0d on context %0d after one at byte 28 on %0d, %s between",
                                     offset, x, ahead, between), items);
        end
      end
    end
  endtask

  // A beat of five writes (a tail across a slot beat, then headers from byte 8 or earlier) straight
  // after another context's beat of two writes (the tail of a message across a slot beat).
  task automatic latency_five_after_two();
    amu_batch items[$];
    int lengths[$];
    int crossing[$];
    int other;

    // the long messages are parked, so that their dispatch beats hold no one up
    set_limit(PARKED_CORE, 0);
    burst_parked = 0;
    crossing = '{2, 30};
    for (int x = 0; x < 4; x++) begin
      for (int o = 1; o < 4; o++) begin
        other = (x + o) % 4;
        for (int header = 1; header < 8; header++) begin
          for (int tail = header + 1; tail <= 8; tail++) begin
            lengths = '{24 + header, 24 - header + tail};
            for (int p = tail; p + 8 <= 32; p += 8) begin
              lengths.push_back(0);
            end
            burst_begin();
            items.delete();
            items.push_back(burst_batch(other, crossing, 1));
            items.push_back(burst_batch(x, lengths, 2));
            items.push_back(burst_rest(other));
            items.push_back(burst_rest(x));
            latency_sequence($sformatf("five writes after a header at byte %0d on context %0d, two writes on %0d before",
                                       header, x, other), items);
          end
        end
      end
    end
    if (burst_parked > 0) begin
      release_parked();
    end
    set_limit(PARKED_CORE, 255);
  endtask

  // lone messages

  // an entry that no lookup finds valid, for headers that are dropped ahead of a lone message
  function automatic int invalid_handler();
    for (int h = NUM_HANDLERS - 1; h >= 0; h--) begin
      if (h != SENTINEL_HANDLER && !model.entry_valid(model.table_value[h]) && !model.table_uncertain[h]) begin
        return h;
      end
    end
    model.fail("bench: no invalid table entry left for a dropped header");
    return 0;
  endfunction

  // Everything before is dispatched, then one batch ends with the message, and nothing else is sent until it
  // is dispatched. A dropped message of filler bytes ahead of it in the batch puts its header at any offset,
  // and a reserved source bit or an invalid entry drops it.
  task automatic lone_case(string what, int context_id, int handler, int length, int filler = -1,
                           bit filler_reserved = 1'b0);
    amu_batch batch;
    wait_idle(2000, "traffic ahead of a lone message");
    model.recent.delete();
    batch = new(context_id);
    if (filler >= 0) begin
      if (filler_reserved) begin
        batch.add_message(random, handler, random.below(NUM_SOURCES), filler, 1 + random.below(127));
      end else begin
        batch.add_message(random, invalid_handler(), random.below(NUM_SOURCES), filler);
      end
    end
    batch.add_message(random, handler, random.below(NUM_SOURCES), length);
    transport.push(batch);
    wait_idle(2000, what);
    if (model.recent.size() != 1) begin
      model.fail($sformatf("%s: %0d packets, expected 1", what, model.recent.size()));
    end else begin
      if (model.recent[0].contended) begin
        model.fail($sformatf("%s: lone message judged contended at the ports (%s)", what, model.recent[0].describe()));
      end
      lone_queues[model.recent[0].queue] = 1'b1;
      lone_cores[model.recent[0].core] = 1'b1;
      lone_contexts[context_id] = 1'b1;
      lone_checked++;
    end
    check_recent(what);
    wait_cycles(random.range(1, 6));
  endtask

  // every length, every header offset on every context with split headers and tail beats, every queue and core
  task automatic latency_lone();
    int handlers[$];
    int offset_filler[$];
    int length;
    int handler;
    int serial;

    handlers = all_handlers;
    serial = 0;
    for (int l = 0; l <= MAX_LENGTH; l++) begin
      handler = handlers[serial % handlers.size()];
      serial++;
      lone_case($sformatf("lone message of %0d argument bytes on context %0d", l, l % 4), l % 4, handler, l);
    end

    // the filler ends at the offset, in the header's own beat or in the one before
    for (int x = 0; x < 4; x++) begin
      for (int offset = 1; offset < 32; offset++) begin
        offset_filler.delete();
        if (offset >= 8) begin
          offset_filler.push_back(offset - 8);
        end
        offset_filler.push_back(offset + 24 + 32 * random.below(2));
        foreach (offset_filler[f]) begin
          length = (serial % 2 == 0) ? random.range(0, 40) : random.range(0, MAX_LENGTH);
          handler = handlers[serial % handlers.size()];
          lone_case($sformatf("lone message of %0d argument bytes with its header at byte %0d on context %0d", length,
                              offset, x), x, handler, length, offset_filler[f], serial % 3 == 0);
          serial++;
        end
      end
    end

    for (int q = 0; q < model.num_queues; q++) begin
      if (!lone_queues[q]) begin
        model.fail($sformatf("latency: no lone message on queue %0d", q));
      end
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      if (!lone_cores[c]) begin
        model.fail($sformatf("latency: no lone message to core %0d", c));
      end
    end
    for (int x = 0; x < 4; x++) begin
      if (!lone_contexts[x]) begin
        model.fail($sformatf("latency: no lone message on context %0d", x));
      end
    end
    $display("latency: %0d lone messages", lone_checked);
  endtask

  // the first message after each core reset, with the table and limits loaded again
  task automatic latency_after_reset();
    int lengths[$];
    lengths = '{0, 24, 40, MAX_LENGTH};
    foreach (lengths[i]) begin
      wait_idle(2000, "traffic ahead of a reset");
      core_reset_on();
      wait_cycles(CORE_RESET_MIN);
      @(negedge clk);
      core_reset_off();
      wait_core_ready();
      load_handlers(32);
      set_all_limits(255);
      lone_case($sformatf("first message after a core reset, %0d argument bytes on context %0d", lengths[i], i), i,
                all_handlers[random.below(all_handlers.size())], lengths[i]);
    end
  endtask

  // beat buffer full

  // The port offers a beat in every cycle while the finder cannot keep up, so ing_tready must fall. Every beat
  // is accepted once, which the model's data and order check sees, and a beat refused at an edge must be the
  // next one accepted. A stalled queue holds its core's credit until the bench returns one after hold cycles.
  task automatic buffer_fill_case(string what, amu_batch batches[$], int messages, bit in_order, int stalled_queue,
                                  int hold, output int refused);
    longint start_beats;
    longint start_refused;
    longint start_packets;
    longint start;
    int expected_beats;
    int edges;
    int gaps;
    bit offered;

    expected_beats = 0;
    foreach (batches[i]) begin
      if (!batches[i].resume) begin
        expected_beats += (batches[i].size() + 31) / 32;
      end
    end
    gaps = 0;
    edges = 0;
    offered = 1'b0;
    transport.mode = in_order ? CONTEXT_IN_ORDER : CONTEXT_RANDOM;
    transport.idle_percent = 0;
    @(negedge clk);
    start_beats = ingress_beats;
    start_refused = ingress_refused;
    start_packets = model.packets;
    foreach (batches[i]) begin
      if (in_order) begin
        transport.push_ordered(batches[i]);
      end else begin
        transport.push(batches[i]);
      end
    end

    // the monitor counts at each edge; the port changes only between edges
    while (ingress_beats - start_beats < expected_beats && edges < 4000) begin
      @(negedge clk);
      edges++;
      if (stalled_queue >= 0 && edges == hold) begin
        host.force_return(stalled_queue, 1);
      end
      if (offered && ing_tvalid !== 1'b1 && ingress_beats - start_beats < expected_beats) begin
        gaps++;
      end
      offered = offered | (ing_tvalid === 1'b1);
    end
    if (stalled_queue >= 0 && edges < hold) begin
      host.force_return(stalled_queue, 1);
    end
    refused = int'(ingress_refused - start_refused);

    if (gaps > 0) begin
      model.fail($sformatf("bench: %s, the port offered no beat in %0d cycles", what, gaps));
    end
    start = cycle;
    while (transport.busy() || !model.dispatch_idle() ||
           (stalled_queue >= 0 ? model.pending != model.pending_per_core[stalled_queue] : model.pending != 0)) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        model.fail($sformatf("%s: not dispatched after 4000 cycles", what));
        break;
      end
    end
    if (ingress_beats - start_beats != expected_beats || model.packets - start_packets != messages) begin
      model.fail($sformatf("%s: %0d beats taken at the port and %0d packets dispatched, %0d beats and %0d messages sent",
                           what, ingress_beats - start_beats, model.packets - start_packets, expected_beats, messages));
    end
    transport.mode = CONTEXT_RANDOM;
    if (refused == 0) begin
      model.fail($sformatf("%s: ing_tready never fell while a beat was offered, so the beat buffer was not filled",
                           what));
    end
    $display("latency: %s, %0d beats, ing_tready low at %0d edges with a beat offered", what, expected_beats,
             refused);
  endtask

  task automatic latency_buffer_fill();
    amu_batch batch;
    amu_batch batches[$];
    amu_batch fill;
    int stalled_queue;
    int queue;
    int refused;
    int serial;
    longint start;

    // four-header beats on one, two and four contexts, with the host ready and credits free
    for (int contexts = 1; contexts <= 4; contexts *= 2) begin
      batches.delete();
      serial = 0;
      for (int x = 0; x < contexts; x++) begin
        batch = new(x);
        for (int m = 0; m < 96 / contexts; m++) begin
          queue = serial % (model.num_queues - 1);
          batch.add_message(random, burst_handler[queue], 300 + serial % 200, 0);
          serial++;
        end
        batches.push_back(batch);
      end
      wait_idle(2000, "traffic ahead of four-header beats");
      model.recent.delete();
      buffer_fill_case($sformatf("four-header beats on %0d contexts at one beat a cycle", contexts), batches, 96,
                       1'b0, -1, 0, refused);
      check_recent("four-header beats filling the beat buffer");
      buffer_fill_beats += refused;
    end

    // the finder standing still behind a commit that waits for a full FIFO, whose core's credit is held
    stalled_queue = model.num_queues - 2;
    set_limit(stalled_queue, 1);
    host.keep[stalled_queue] = 1'b1;
    serial = 0;
    fill = stall_batch(0, '{0, 0, 0, 0, 0, 0, 0, 0, 0}, -1, 9, stalled_queue, serial);
    transport.push(fill);
    start = cycle;
    while (transport.busy() || model.pending_per_core[stalled_queue] != 8 || model.outstanding[stalled_queue] != 1) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        model.fail("bench: stalled queue not filled after 2000 cycles");
        break;
      end
    end
    wait_cycles(16);
    // the waiting header's beat goes first, then the other contexts' batches whole and the rest of its own
    for (int hold = 20; hold <= 60; hold += 20) begin
      batches.delete();
      batches.push_back(stall_batch(hold / 20 % 4, '{24, 24, 40, 0, 0, 0}, 1, 1, stalled_queue, serial));
      for (int x = 1; x < 4; x++) begin
        batches.push_back(stall_batch((hold / 20 + x) % 4, '{24, 24, 56, 8, 0, 0, 0, 0, 24, 24}, -1, 0,
                                      stalled_queue, serial));
      end
      batches.push_back(burst_rest(hold / 20 % 4));
      model.recent.delete();
      buffer_fill_case($sformatf("beats behind a header for a full FIFO, credit returned after %0d cycles", hold),
                       batches, 36, 1'b1, stalled_queue, hold, refused);
      model.recent.delete();
      buffer_fill_beats += refused;
    end
    host.keep[stalled_queue] = 1'b0;
    set_limit(stalled_queue, 255);
    wait_idle(4000, "stalled queue");
    model.recent.delete();
  endtask

  task automatic test_latency();
    int queue_zero[$];
    int spread[$];
    int one_source[$];
    int four_sources[$];
    int lengths[$];
    int straddled[$];

    load_handlers(32);
    set_all_limits(255);
    host_prompt();
    transport.idle_percent = 0;
    queue_zero = '{queue_handlers[0][0]};
    spread = '{queue_handlers[0][0], queue_handlers[1][0], queue_handlers[2][0], queue_handlers[3][0]};
    one_source = '{17};
    four_sources = '{17, 18, 300, 511};
    straddled = '{0, 1, 7, 8, 16, 17, 23, 24};
    model.keep_recent = 1'b1;

    // four 8-byte messages in one beat
    for (int i = 0; i < 4; i++) begin
      lengths = '{0, 0, 0, 0};
      latency_case(i, queue_zero, one_source, lengths);
      latency_case(i, queue_zero, four_sources, lengths);
      latency_case(i, spread, one_source, lengths);
      latency_case(i, spread, four_sources, lengths);
    end

    // several headers in one beat with arguments
    lengths = '{0, 8, 0};
    latency_case(0, queue_zero, one_source, lengths);
    latency_case(1, spread, four_sources, lengths);
    lengths = '{8, 0, 0};
    latency_case(2, queue_zero, four_sources, lengths);
    lengths = '{16, 0};
    latency_case(3, spread, one_source, lengths);

    // one message alone, every beat count and both ends of each
    for (int length = 0; length <= MAX_LENGTH; length += 8) begin
      lengths = '{length};
      latency_case(length % 4, (length % 16 == 0) ? queue_zero : spread, four_sources, lengths);
    end
    for (int length = 1; length <= MAX_LENGTH; length += 37) begin
      lengths = '{length};
      latency_case(length % 4, all_handlers, four_sources, lengths);
    end
    for (int x = 0; x < 4; x++) begin
      for (int length = 0; length <= 40; length++) begin
        lengths = '{length};
        latency_case(x, spread, four_sources, lengths);
      end
    end

    // a batch of 9-byte messages from one context, which brings steps of two writes just ahead of beats
    for (int x = 0; x < 4; x++) begin
      lengths = {};
      repeat (40) begin
        lengths.push_back(1);
      end
      latency_case(x, spread, four_sources, lengths);
    end

    // messages that straddle beats
    lengths = '{20, 0, 40};
    latency_case(0, spread, one_source, lengths);
    lengths = '{30, 30, 30, 30};
    latency_case(1, queue_zero, one_source, lengths);
    lengths = '{0, 0, 0, 0, 0, 0, 0, 0};
    latency_case(2, spread, four_sources, lengths);
    latency_case(3, queue_zero, one_source, lengths);

    // headers straddling two beats at every offset, on every context
    for (int x = 0; x < 4; x++) begin
      for (int offset = 25; offset < 32; offset++) begin
        foreach (straddled[i]) begin
          lengths = '{offset - 8, straddled[i], 0, (i + offset) % 25, 24};
          latency_case(x, spread, four_sources, lengths);
        end
      end
    end

    // a header with one byte in the first beat and empty messages behind, alone and after three headers
    for (int x = 0; x < 4; x++) begin
      for (int empty = 4; empty <= 7; empty++) begin
        lengths = '{23};
        repeat (empty) begin
          lengths.push_back(0);
        end
        latency_case(x, spread, four_sources, lengths);
        lengths[0] = 7;
        latency_case(x, spread, four_sources, lengths);
      end
    end

    // lone messages of every kind
    lone_checked = 0;
    foreach (lone_queues[i]) begin
      lone_queues[i] = 1'b0;
      lone_cores[i] = 1'b0;
    end
    foreach (lone_contexts[i]) begin
      lone_contexts[i] = 1'b0;
    end
    latency_lone();

    // several contexts at once
    waiting_cases = 0;
    buffer_fill_beats = 0;
    latency_sequences();
    $display("latency: %0d cases of a beat waiting on the port", waiting_cases);
    $display("latency: beat buffer filled, ing_tready low at %0d edges with a beat offered", buffer_fill_beats);
    latency_split_headers();
    latency_straddled_pairs();
    latency_five_after_two();
    transport.mode = CONTEXT_RANDOM;
    latency_after_reset();
    model.keep_recent = 1'b0;

    report_bounds(1'b1, 1'b1);
    $display("FIGURE latency_cycles %0d", latency_largest[0]);
    $display("FIGURE contended_latency_cycles %0d", latency_largest[1]);
  endtask

  task automatic test_one_queue();
    real one_queue_rate;
    real ingress_rate;
    real dispatch_rate;
    real packet_rate;
    real beat_rate;
    amu_batch batch;
    int handler;
    longint start_packets;

    load_handlers(32);
    set_all_limits(255);
    host_prompt();
    transport.mode = CONTEXT_RANDOM;

    // one queue, one-beat messages
    model.keep_recent = 1'b1;
    run_one_beat_rate(queue_handlers[0], 1600, one_queue_rate);
    check_recent("one-beat messages to one queue");
    model.keep_recent = 1'b0;
    $display("FIGURE one_queue_msg_rate_pct %0.1f", one_queue_rate);
    if (one_queue_rate < 99.0) begin
      model.fail($sformatf("one queue: %0.1f messages per 100 cycles, at least 99 required", one_queue_rate));
    end

    // one queue, one-beat and two-beat messages in turn, each batch from one context
    transport.mode = CONTEXT_PER_BATCH;
    start_packets = model.packets;
    for (int b = 0; b < 60; b++) begin
      batch = new(b % 4);
      for (int i = 0; i < 24; i++) begin
        handler = queue_handlers[1][random.below(queue_handlers[1].size())];
        batch.add_message(random, handler, random.below(NUM_SOURCES), (i % 2 == 0) ? 24 : 56);
      end
      transport.push(batch);
    end
    while (model.packets == start_packets) begin
      @(posedge clk);
    end
    wait_cycles(200);
    measure(1000, ingress_rate, dispatch_rate, packet_rate);
    beat_rate = (ingress_rate < dispatch_rate) ? ingress_rate : dispatch_rate;
    $display("one queue, one and two beats: ingress %0.1f, dispatch %0.1f beats per 100 cycles", ingress_rate,
             dispatch_rate);
    $display("FIGURE one_queue_mixed_beat_rate_pct %0.1f", beat_rate);
    if (beat_rate < 99.0) begin
      model.fail($sformatf("one queue, one and two beats: %0.1f beats per 100 cycles, at least 99 required",
                           beat_rate));
    end
    wait_idle();
    report_bounds(1'b0, 1'b1);
  endtask

  task automatic test_two_contexts();
    real ingress_rate;
    real dispatch_rate;
    real packet_rate;
    real rate;
    amu_batch batch;
    longint start_packets;

    load_handlers(32);
    set_all_limits(255);
    host_prompt();
    transport.mode = CONTEXT_ROUND_ROBIN;
    start_packets = model.packets;
    for (int b = 0; b < 40; b++) begin
      batch = new(b % 2);
      for (int i = 0; i < 4; i++) begin
        batch.add_message(random, pick(queue_handlers[0]), random.below(NUM_SOURCES), MAX_LENGTH);
      end
      transport.push(batch);
    end
    while (model.packets == start_packets) begin
      @(posedge clk);
    end
    wait_cycles(100);
    measure(800, ingress_rate, dispatch_rate, packet_rate);
    rate = (ingress_rate < dispatch_rate) ? ingress_rate : dispatch_rate;
    $display("two contexts into the queue being read: ingress %0.1f, dispatch %0.1f beats per 100 cycles",
             ingress_rate, dispatch_rate);
    $display("FIGURE two_context_beat_rate_pct %0.1f", rate);
    wait_idle();
  endtask

  // four contexts, each with batches of one to six messages of one to eight beats, to the queue being read or
  // spread over the queues. dispatch sends each message in whole beats, so its beat rate runs above the
  // ingress rate of the same messages, and the two are not compared. the window starts only after the
  // queue has settled at its own level, because a full queue of 128 beats would lift a short window.
  task automatic run_four_context_rate(int order, bit spread, output real rate);
    localparam int WINDOW = 2000;
    amu_batch batch;
    int beats;
    int length;
    int handler;
    real ingress_rate;
    real packet_rate;
    longint start_packets;
    string where;
    string how;

    transport.mode = order;
    for (int x = 0; x < 4; x++) begin
      for (int made = 0; made < 240;) begin
        batch = new(x);
        for (int i = random.range(1, 6); i > 0; i--) begin
          beats = random.range(1, 8);
          length = (beats == 1) ? random.range(0, 24) : random.range(32 * beats - 39, 32 * beats - 8);
          handler = spread ? pick(all_handlers) : pick(queue_handlers[0]);
          batch.add_message(random, handler, random.below(NUM_SOURCES), length);
          made++;
        end
        transport.push(batch);
      end
    end

    start_packets = model.packets;
    while (model.packets == start_packets) begin
      @(posedge clk);
    end
    wait_cycles(1000);
    measure(WINDOW, ingress_rate, rate, packet_rate);
    for (int x = 0; x < 4; x++) begin
      if (!transport.has_data(x)) begin
        model.fail($sformatf("bench: context %0d ran dry inside a measuring window", x));
      end
    end
    where = spread ? "spread over the queues" : "into the queue being read";
    how = (order == CONTEXT_ROUND_ROBIN) ? "in turn" : "in random order";
    $display("four contexts %s, %s: dispatch %0.1f beats, ingress %0.1f beats, %0.1f messages per 100 cycles",
             where, how, rate, ingress_rate, packet_rate);
    wait_idle();
    transport.mode = CONTEXT_RANDOM;
  endtask

  task automatic push_message(int context_id, int handler, int length);
    amu_batch batch;
    batch = new(context_id);
    batch.add_message(random, handler, random.below(NUM_SOURCES), length);
    transport.push(batch);
  endtask

  // the host stops with the read engine on the last beat of a seven-beat message of queue 0, so that bank
  // stays wanted. three eight-beat messages of queue 0 from three contexts then bring 12 beats for it, more
  // than the four entries hold, so every one after the fourth must be a forced write over the oldest entry.
  task automatic run_forced_writes(int order);
    transport.mode = order;
    dispatch_limit = dispatch_beats;
    push_message(0, pick(queue_handlers[0]), 7 * 32 - 8);
    wait_cycles(40);
    for (int x = 1; x < 4; x++) begin
      push_message(x, pick(queue_handlers[0]), 8 * 32 - 8);
    end
    wait_cycles(80);
    dispatch_limit = -1;
    wait_idle();
    transport.mode = CONTEXT_RANDOM;
  endtask

  task automatic run_wanted_bank();
    run_forced_writes(CONTEXT_ROUND_ROBIN);
    run_forced_writes(CONTEXT_RANDOM);
  endtask

  // the two-context case runs first, so that both share one run, and the wanted-bank sequences run last,
  // so that the rate windows see the same traffic as before. the spread traffic is only printed, to tell an
  // ingress limit from a dispatch limit.
  task automatic test_four_contexts();
    real in_turn;
    real random_order;
    real spread;

    test_two_contexts();
    run_four_context_rate(CONTEXT_ROUND_ROBIN, 1'b0, in_turn);
    run_four_context_rate(CONTEXT_RANDOM, 1'b0, random_order);
    run_four_context_rate(CONTEXT_ROUND_ROBIN, 1'b1, spread);
    $display("FIGURE four_context_beat_rate_pct %0.1f", (in_turn < random_order) ? in_turn : random_order);
    run_wanted_bank();
  endtask

  // one-beat messages of mixed lengths

  localparam int MIX_QUEUED_BEATS = 12;
  localparam real MIX_RATE_LIMIT = 97.4;

  int      mix_queue;
  int      mix_source;

  // Messages of 0 to 24 argument bytes, each to the next queue in turn or to a random handler. Each message
  // of a latency segment has a source of its own, so that no message waits for its source's order.
  function automatic amu_batch mix_batch(int context_id, int messages, bit in_turn, bit own_sources);
    amu_batch batch;
    int handler;
    int source;

    batch = new(context_id);
    for (int i = 0; i < messages; i++) begin
      if (in_turn) begin
        handler = pick(queue_handlers[mix_queue]);
        mix_queue = (mix_queue + 1) % model.num_queues;
      end else begin
        handler = pick(all_handlers);
      end
      if (own_sources) begin
        source = mix_source;
        mix_source = (mix_source + 1) % NUM_SOURCES;
      end else begin
        source = random.below(200);
      end
      batch.add_message(random, handler, source, random.range(0, 24));
    end
    return batch;
  endfunction

  // keeps every context at least 12 beats ahead of the port until the cycle given or until the messages
  // given are sent, with batches of 40 messages, or of 1 to 40 in a latency segment
  task automatic mix_feed(int contexts, bit in_turn, bit latency, longint until_cycle, int messages);
    int made;
    int count;

    made = 0;
    while (cycle < until_cycle && made < messages) begin
      for (int x = 0; x < contexts; x++) begin
        while (transport.backlog_beats(x) < MIX_QUEUED_BEATS && made < messages) begin
          count = latency ? random.range(1, 40) : 40;
          if (count > messages - made) begin
            count = messages - made;
          end
          transport.push(mix_batch(x, count, in_turn, latency));
          made += count;
        end
      end
      @(negedge clk);
    end
  endtask

  function automatic string mix_text(int contexts, bit in_turn);
    string noun;
    string order;
    noun = "contexts";
    if (contexts == 1) begin
      noun = "context";
    end
    order = "random handlers";
    if (in_turn) begin
      order = "queues in turn";
    end
    return $sformatf("%0d %s, %s", contexts, noun, order);
  endfunction

  // messages whose last beat is accepted and messages dispatched, per 100 cycles over 2000 cycles after a
  // warm-up of 300, with the port offered a beat at every edge
  task automatic run_mix_rate(int contexts, bit in_turn, output real ingress_rate, output real dispatch_rate);
    localparam int WARM_UP = 300;
    localparam int WINDOW = 2000;
    longint start_completed;
    longint start_packets;
    longint start_refused;

    wait_idle(4000, "traffic ahead of a rate window");
    transport.mode = CONTEXT_ROUND_ROBIN;
    transport.idle_percent = 0;
    mix_queue = 0;
    mix_feed(contexts, in_turn, 1'b0, cycle + WARM_UP, 1 << 30);
    start_completed = model.completed;
    start_packets = model.packets;
    start_refused = ingress_refused;
    mix_feed(contexts, in_turn, 1'b0, cycle + WINDOW, 1 << 30);
    ingress_rate = 100.0 * real'(model.completed - start_completed) / real'(WINDOW);
    dispatch_rate = 100.0 * real'(model.packets - start_packets) / real'(WINDOW);
    for (int x = 0; x < contexts; x++) begin
      if (!transport.has_data(x)) begin
        model.fail($sformatf("bench: context %0d ran dry inside a measuring window", x));
      end
    end
    $display("one-beat mix, %s: ingress %0.1f, dispatch %0.1f messages per 100 cycles (ing_tready low at %0d edges)",
             mix_text(contexts, in_turn), ingress_rate, dispatch_rate, ingress_refused - start_refused);
    wait_idle(4000, "one-beat mix");
    transport.mode = CONTEXT_RANDOM;
  endtask

  // Every message whose window keeps the contended bound's conditions is held to its class's bound. The
  // others waited for a full queue, which the bound does not cover.
  task automatic run_mix_latency(int contexts, bit in_turn, int messages, ref int excluded);
    string what;
    int judged;
    int largest;

    wait_idle(4000, "traffic ahead of a latency segment");
    what = $sformatf("one-beat mix in batches of 1 to 40, %s", mix_text(contexts, in_turn));
    transport.mode = CONTEXT_ROUND_ROBIN;
    transport.idle_percent = 0;
    mix_queue = 0;
    model.recent.delete();
    model.keep_recent = 1'b1;
    mix_feed(contexts, in_turn, 1'b1, cycle + (1 << 30), messages);
    wait_idle(4000, what);
    model.keep_recent = 1'b0;
    if (model.recent.size() != messages) begin
      model.fail($sformatf("%s: %0d messages dispatched, %0d sent", what, model.recent.size(), messages));
    end
    judged = 0;
    largest = 0;
    foreach (model.recent[i]) begin
      if (model.recent[i].window_free) begin
        check_bound(what, model.recent[i]);
        judged++;
        if (model.recent[i].latency > largest) begin
          largest = model.recent[i].latency;
        end
      end else begin
        excluded++;
      end
    end
    $display("%s: %0d of %0d messages judged, largest latency %0d cycles", what, judged, messages, largest);
    model.recent.delete();
    transport.mode = CONTEXT_RANDOM;
  endtask

  task automatic test_one_beat_mix();
    string names[3] = '{"one_context", "two_contexts", "four_contexts"};
    string orders[2] = '{"in_turn", "random"};
    real ingress_rate;
    real dispatch_rate;
    real rate;
    real lowest;
    int excluded;
    int contexts;
    bit in_turn;

    load_handlers(64);
    set_all_limits(255);
    host_prompt();

    lowest = 100.0;
    for (int c = 0; c < 3; c++) begin
      contexts = 1 << c;
      for (int order = 0; order < 2; order++) begin
        in_turn = order == 0;
        run_mix_rate(contexts, in_turn, ingress_rate, dispatch_rate);
        rate = (ingress_rate < dispatch_rate) ? ingress_rate : dispatch_rate;
        $display("one-beat mix, %s: ingress %0.1f, dispatch %0.1f", mix_text(contexts, in_turn), ingress_rate,
                 dispatch_rate);
        $display("FIGURE one_beat_mix_%s_%s_msg_rate_pct %0.1f", names[c], orders[order], rate);
        if (rate < MIX_RATE_LIMIT) begin
          model.fail($sformatf("one-beat mix, %s: ingress %0.1f, dispatch %0.1f messages per 100 cycles, at least %0.1f required",
                               mix_text(contexts, in_turn), ingress_rate, dispatch_rate, MIX_RATE_LIMIT));
        end
        if (rate < lowest) begin
          lowest = rate;
        end
      end
    end
    $display("FIGURE one_beat_mix_msg_rate_pct %0.1f", lowest);

    // the contended bound
    excluded = 0;
    mix_source = 0;
    for (contexts = 1; contexts <= 4; contexts++) begin
      for (int order = 0; order < 2; order++) begin
        in_turn = order == 0;
        run_mix_latency(contexts, in_turn, 3000, excluded);
      end
    end
    $display("one-beat mix: %0d messages not judged, their windows held a wait that the bound leaves out", excluded);
    report_bounds(1'b0, 1'b1);
    $display("FIGURE one_beat_mix_contended_latency_cycles %0d", latency_largest[1]);
  endtask

  task automatic test_drops();
    amu_batch batch;
    int good;
    int other;
    int unused;
    int count;
    logic [1:0] response;
    logic [31:0] old_entry;

    load_handlers(24);
    set_all_limits(16);
    host_prompt();
    transport.mode = CONTEXT_RANDOM;
    good = queue_handlers[2][0];
    other = queue_handlers[5][0];

    // entry with valid clear, and one never written
    write_entry(200, 1'b0, 3, 4, 12345);
    unused = 201;
    refresh_handlers();

    // bad length: the rest of the batch goes, wherever the header lies
    for (int length = MAX_LENGTH + 1; length <= 255; length++) begin
      batch = new(length % 4);
      batch.add_message(random, good, 40, random.range(0, 60));
      batch.add_message(random, good, 40, length, 0, random.range(0, 40));
      batch.add_message(random, good, 40, 10);
      batch.add_message(random, other, 41, 0);
      transport.push(batch);
      batch = new((length + 1) % 4);
      batch.add_message(random, good, 40, length, random.below(2) << 3, 300);
      transport.push(batch);
      send_traffic(3, all_handlers, 0, MAX_LENGTH, 40, 45, 1, 3);
    end
    batch = new(1);
    batch.add_message(random, good, 42, 23);
    batch.add_message(random, good, 42, 249, 0, 0);
    transport.push(batch);

    // reserved source bits, each alone and all together
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      batch = new(bit_index % 4);
      batch.add_message(random, good, 50, random.range(0, 30));
      batch.add_message(random, good, 50, random.range(0, MAX_LENGTH), (bit_index < 7) ? (1 << bit_index) : 127);
      batch.add_message(random, other, 50, random.range(0, 30));
      batch.add_message(random, good, 50, 0, 1);
      batch.add_message(random, good, 51, random.range(0, 30));
      transport.push(batch);
    end

    // length outranks source, source outranks handler
    batch = new(2);
    batch.add_message(random, unused, 52, 0, 3);
    batch.add_message(random, good, 52, 5);
    batch.add_message(random, good, 52, 250, 3, 2);
    batch.add_message(random, good, 52, 5);
    transport.push(batch);

    // invalid entries
    for (int i = 0; i < 6; i++) begin
      batch = new(i % 4);
      batch.add_message(random, good, 60, random.range(0, 40));
      batch.add_message(random, (i % 2 == 1) ? 200 : unused, 60, random.range(0, MAX_LENGTH));
      batch.add_message(random, good, 60, random.range(0, 40));
      batch.add_message(random, 200, 61, 0);
      transport.push(batch);
    end

    // truncated: partial headers, a bare header, cut arguments
    for (int cut = 1; cut <= 7; cut++) begin
      batch = new(cut % 4);
      batch.add_message(random, good, 70, random.range(0, 40));
      batch.add_bytes(random, cut);
      transport.push(batch);
    end
    for (int i = 0; i < 12; i++) begin
      batch = new(i % 4);
      batch.add_message(random, other, 71, random.range(0, 100));
      count = random.range(1, MAX_LENGTH);
      batch.add_message(random, good, 71, count, 0, (i < 2) ? 0 : random.range(0, count - 1));
      transport.push(batch);
      send_traffic(2, all_handlers, 0, 60, 71, 72, 1, 2);
    end
    wait_idle(20000, "drop traffic");
    check_counters();

    // a cut message frees its slot: each queue in turn takes more messages cut after their header's beat
    // than it has slots, with no core reset between, and then whole messages of its own that must be
    // dispatched; a slot kept by a cut message would leave the sixteenth one after it no slot, and its
    // header would stall the stream
    for (int queue = 0; queue < model.num_queues; queue++) begin
      for (int i = 0; i < 20; i++) begin
        batch = new(random.below(4));
        if (random.chance(50)) begin
          batch.add_message(random, pick(all_handlers), 73, random.range(0, 40));
        end
        count = random.range(26, MAX_LENGTH);
        batch.add_message(random, pick(queue_handlers[queue]), 73, count, 0, random.range(25, count - 1));
        transport.push(batch);
      end
      for (int i = 0; i < 4; i++) begin
        send_one(i, pick(queue_handlers[queue]), 74, random.range(0, MAX_LENGTH));
      end
      wait_idle(20000, $sformatf("queue %0d after 20 cut messages", queue));
    end
    check_counters();

    // an entry whose queue does not exist cannot be written
    old_entry = model.table_value[good];
    for (int queue = model.num_queues; queue < 16; queue++) begin
      write_register_response(REG_TABLE + 12'(4 * good), table_entry(1'b1, queue, 7, 99), 4'hF, response);
      if (response !== RESP_SLVERR) begin
        model.fail($sformatf("table write with queue %0d answered %s", queue, response_name(response)));
      end
    end
    read_check(REG_TABLE + 12'(4 * good));
    if (model.table_value[good] !== old_entry) begin
      model.fail("bench: entry changed by a refused write");
    end
    write_entry(202, 1'b0, 15, 15, 7);
    read_check(REG_TABLE + 12'(4 * 202));
    refresh_handlers();
    for (int i = 0; i < 8; i++) begin
      send_one(i % 4, (i % 2 == 1) ? good : 202, 80, random.range(0, 64));
    end
    wait_idle();

    // counters clear on any write, and only with every strobe
    write_register(REG_ERROR + 12'(4 * ERR_SOURCE), 32'h1234_5678, 4'h7);
    check_counters();
    clear_counters();
    check_counters();

    // one counter driven to saturation
    count = 0;
    while (count < 65540) begin
      if (transport.backlog_bytes() < 4096) begin
        for (int i = 0; i < 256; i++) begin
          batch = new(i % 4);
          batch.add_message(random, good, 90, 255, 0, 24);
          transport.push(batch);
        end
        count += 256;
      end
      @(posedge clk);
    end
    wait_idle(200000, "saturating traffic");
    check_counters();
  endtask

  task automatic test_credits();
    int core_handler[16];
    int delivered;
    logic [31:0] data;
    logic [1:0] response;

    load_handlers(16);
    for (int c = 0; c < NUM_CORES; c++) begin
      core_handler[c] = 64 + c;
      write_entry(64 + c, 1'b1, c % model.num_queues, c, 1000 + c);
    end
    refresh_handlers();
    set_all_limits(255);
    host_prompt();

    // limit reached, then one credit at a time
    set_limit(0, 3);
    host.hold_returns = 1'b1;
    for (int i = 0; i < 10; i++) begin
      send_one(i % 4, core_handler[0], 100 + i % 3, random.range(0, 100));
    end
    wait_quiet();
    if (model.outstanding[0] != 3 || model.pending_per_core[0] != 7) begin
      model.fail($sformatf("core 0 at limit 3 holds %0d messages with %0d waiting", model.outstanding[0],
                           model.pending_per_core[0]));
    end
    check_credits_quiet();
    while (model.pending_per_core[0] != 0) begin
      delivered = model.pending_per_core[0];
      host.force_return(0, 1);
      wait_cycles(40);
      wait_quiet();
      if (model.pending_per_core[0] != delivered - 1) begin
        model.fail($sformatf("one credit returned, %0d messages went", delivered - model.pending_per_core[0]));
      end
      read_register(REG_CREDIT_IN_USE, data, response, 1'b1);
    end
    host.hold_returns = 1'b0;
    wait_idle();

    // returns meeting grants of the same core
    for (int c = 1; c <= 4; c++) begin
      set_limit(c, 2);
    end
    host.return_percent = 40;
    host.return_max = 1;
    host.largest_first = 1'b0;
    for (int i = 0; i < 400; i++) begin
      send_one(i % 4, core_handler[1 + i % 4], 120 + i % 8, random.range(0, 40));
    end
    wait_idle(20000, "credit traffic");
    check_credits_quiet();
    for (int c = 1; c <= 4; c++) begin
      set_limit(c, 1);
    end
    host.return_percent = 100;
    host.return_max = 2;
    for (int i = 0; i < 200; i++) begin
      send_one(i % 4, core_handler[1 + i % 4], 130 + i % 8, random.range(0, 20));
    end
    wait_idle(20000, "credit traffic");
    check_credits_quiet();

    // limit lowered and raised under load
    set_limit(5, 8);
    host.ready_percent = 80;
    host.return_percent = 25;
    host.return_max = 3;
    for (int i = 0; i < 300; i++) begin
      send_one(i % 4, core_handler[5], 140 + i % 16, random.range(0, 120));
    end
    wait_cycles(150);
    set_limit(5, 2);
    wait_cycles(300);
    set_limit(5, 6);
    wait_cycles(200);
    set_limit(5, 1);
    wait_cycles(300);
    set_limit(5, 0);
    wait_cycles(200);
    check_credits_quiet();
    set_limit(5, 12);
    wait_idle(40000, "lowered-limit traffic");
    check_credits_quiet();

    // the largest limit
    host_prompt();
    host.hold_returns = 1'b1;
    set_limit(6, 255);
    for (int i = 0; i < 270; i++) begin
      send_one(i % 4, core_handler[6], 160 + i % 4, 0);
    end
    wait_cycles(100);
    wait_quiet();
    if (model.outstanding[6] != 255) begin
      model.fail($sformatf("core 6 at limit 255 holds %0d messages", model.outstanding[6]));
    end
    check_credits_quiet();

    // over-returns: counted, and in-use stops at zero
    host.hold_returns = 1'b0;
    wait_idle();
    return_all_credits();
    host.hold_returns = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send_one(i % 4, core_handler[6], 165, random.range(0, 60));
    end
    wait_idle();
    wait_quiet();
    host.force_return(6, 7);
    wait_cycles(30);
    host.force_return(7, 15);
    wait_cycles(30);
    check_credits_quiet();
    check_counters();
    host.hold_returns = 1'b0;
    for (int i = 0; i < 40; i++) begin
      send_one(i % 4, core_handler[6 + i % 2], 170, random.range(0, 60));
    end
    wait_idle();
    check_credits_quiet();

    // a core with limit 0 gets nothing, others keep flowing
    host_prompt();
    set_limit(8, 0);
    for (int i = 0; i < 6; i++) begin
      send_one(i % 4, core_handler[8], 180, random.range(0, 60));
    end
    send_traffic(200, core_handlers[9], 0, MAX_LENGTH, 181, 190, 1, 4);
    wait_cycles(400);
    wait_quiet();
    if (model.outstanding[8] != 0) begin
      model.fail("a core with credit limit 0 received a message");
    end
    set_limit(8, 1);
    wait_idle();
    check_counters();
  endtask

  task automatic test_control();
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [1:0] response;
    logic [31:0] beside_data;
    logic [1:0] beside_response;
    bit aborted;
    longint stall_start;
    longint packets_before;
    int in_use_handler;
    int late[$];
    string access;

    load_handlers(32);
    set_all_limits(0);
    host_prompt();
    transport.mode = CONTEXT_RANDOM;

    // traffic that stalls for credits until ingress stops
    packets_before = model.packets;
    send_traffic(400, all_handlers, 0, MAX_LENGTH, 0, 63, 2, 12);
    stall_start = cycle;
    while (cycle - last_ingress_cycle < 200) begin
      @(posedge clk);
      if (cycle - stall_start > 20000) begin
        model.fail("bench: ingress never stalled");
        break;
      end
    end
    if (!transport.busy()) begin
      model.fail("bench: ingress did not stall on credits");
    end

    // table writes and reads must go through with a message waiting for a credit
    write_entry(210, 1'b1, 1, 2, 777);
    read_check(REG_TABLE + 12'(4 * 210));
    for (int i = 0; i < 32; i++) begin
      read_check(REG_TABLE + 12'(4 * all_handlers[i]));
      if (i % 4 == 0) begin
        in_use_handler = all_handlers[i];
        write_register(REG_TABLE + 12'(4 * in_use_handler), model.table_value[in_use_handler]);
      end
    end
    write_entry(211, 1'b0, 0, 0, 0);
    for (int queue = model.num_queues; queue < 16; queue += 3) begin
      write_register_response(REG_TABLE + 12'(4 * 212), table_entry(1'b1, queue, 1, 1), 4'hF, response);
      if (response !== RESP_SLVERR) begin
        model.fail($sformatf("out-of-range queue %0d written with %s", queue, response_name(response)));
      end
    end
    read_check(REG_TABLE + 12'(4 * 212));

    // register map edges
    read_check(REG_STATUS);
    read_check(REG_CONFIG);
    read_check(12'h008);
    read_check(12'h00C);
    read_check(12'h024);
    read_check(12'h0FC);
    read_check(12'h180);
    read_check(12'h3FC);
    read_check(12'h800);
    read_check(12'hFFC);
    read_check(12'h401);
    read_check(12'h102);
    read_check(REG_CREDIT_LIMIT + 12'h03C);
    read_check(REG_ERROR + 12'h010);
    write_register(REG_STATUS, 32'h3);
    write_register(REG_CONFIG, 32'h5);
    write_register(REG_CREDIT_IN_USE + 12'h004, 32'h1);
    write_register(12'h00C, 32'h1);
    write_register(12'hA00, 32'h1);
    write_register(12'h103, 32'h1);
    write_register(REG_CREDIT_LIMIT + 12'h008, 32'h0000_0055, 4'h1);
    write_register(REG_TABLE + 12'h020, 32'h8000_0001, 4'hE);
    write_register(REG_CREDIT_LIMIT + 12'h008, 32'hFFFF_FF00);
    read_check(REG_CREDIT_LIMIT + 12'h008);
    read_check(REG_CONFIG);
    if (model.packets != packets_before) begin
      model.fail("packets dispatched with every credit limit at 0");
    end

    // a read and a write of one entry at once may meet in either order
    old_entry = model.table_value[210];
    new_entry = table_entry(1'b1, 3, 9, 4242);
    fork
      write_register(REG_TABLE + 12'(4 * 210), new_entry);
      begin
        control_read(REG_TABLE + 12'(4 * 210), beside_data, beside_response, aborted);
        if (beside_response !== RESP_OKAY || (beside_data !== old_entry && beside_data !== new_entry)) begin
          model.fail($sformatf("read beside a write gave %h %s", beside_data, response_name(beside_response)));
        end
      end
    join
    read_check(REG_TABLE + 12'(4 * 210));
    control_same_address(24);
    check_counters();

    // release credits one core at a time
    for (int c = 0; c < NUM_CORES; c++) begin
      set_limit(c, 1 + c % 4);
      wait_cycles(20);
    end
    wait_idle(40000, "stalled traffic");
    check_credits_quiet();

    // requests while the core is held in reset are refused at once
    @(negedge clk);
    core_reset_on();
    wait_cycles(20);
    read_check(REG_STATUS);
    read_check(REG_CONFIG);
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: read_check(REG_TABLE + 12'(4 * 210));
        1: write_entry(210, 1'b1, 0, 0, 1);
        2: read_check(REG_CREDIT_LIMIT);
        3: set_limit(2, 5);
        4: read_check(REG_ERROR);
        default: read_check(REG_CREDIT_IN_USE + 12'h010);
      endcase
      if (reply_latency > REPLY_AT_ONCE || reply_latency < 0) begin
        model.fail($sformatf("core resource refused after %0d control cycles during a core reset", reply_latency));
      end
    end
    write_register(REG_ERROR + 12'h008, 32'h0);
    read_check(12'h800);
    read_check(REG_STATUS);
    wait_cycles(150);
    read_check(REG_STATUS);
    @(negedge clk);
    core_reset_off();

    // and while the sweep runs
    wait_cycles(40);
    read_check(REG_TABLE);
    read_check(REG_STATUS);
    write_entry(3, 1'b1, 0, 0, 3);
    wait_core_ready();
    for (int h = 0; h < 256; h += 37) begin
      read_check(REG_TABLE + 12'(4 * h));
    end
    read_check(REG_TABLE + 12'(4 * 210));
    for (int c = 0; c < NUM_CORES; c += 5) begin
      read_check(REG_CREDIT_LIMIT + 12'(4 * c));
    end
    check_counters();
    load_handlers(8);
    set_all_limits(4);
    send_traffic(60, all_handlers, 0, MAX_LENGTH, 0, 20, 1, 6);
    wait_idle();

    // a table access takes the lookup for one cycle, so a lone message at one offset at most is a cycle late
    load_handlers(16);
    set_all_limits(255);
    host_prompt();
    model.keep_recent = 1'b1;
    write_apart_percent = 0;
    for (int write = 0; write < 2; write++) begin
      access = "read";
      if (write) begin
        access = "write";
      end
      late.delete();
      for (int offset = 0; offset < 24; offset++) begin
        wait_idle();
        wait_cycles(4);
        wait_phase(0);
        model.recent.delete();
        fork
          begin
            if (write) begin
              write_register(REG_TABLE + 12'(4 * 9), model.table_value[9]);
            end else begin
              read_check(REG_TABLE + 12'(4 * 9));
            end
          end
          begin
            wait_cycles(offset);
            send_one(offset % 4, 2, 40 + offset, 24);
          end
        join
        wait_idle();
        if (model.recent.size() != 1 || model.recent[0].latency > 10) begin
          model.fail($sformatf("lone message beside a table %s: %0d packets, latency %0d", access,
                               model.recent.size(), (model.recent.size() == 0) ? 0 : model.recent[0].latency));
        end else if (model.recent[0].latency != 9) begin
          late.push_back(offset);
        end
        check_recent($sformatf("lone message beside a table %s", access));
      end
      if (late.size() > 1) begin
        model.fail($sformatf("one table %s held up lookups at offsets %p", access, late));
      end
    end
    model.keep_recent = 1'b0;
    write_apart_percent = 70;
    report_bounds(1'b1, 1'b0);
  endtask

  // core reset with a batch in flight on every context and an eight-beat packet at a core's limit
  task automatic core_reset_in_traffic(int hold, int phase, bit with_ctrl);
    int long_handlers[$];
    amu_batch batch;
    longint start;
    longint release_cycle;
    int limited_core;
    bit reached;
    logic [31:0] data;
    logic [1:0] response;

    load_handlers(32);
    set_all_limits(8);
    limited_core = int'(model.table_value[queue_handlers[3][0]][26:23]);
    set_limit(limited_core, 1);
    host.ready_percent = 35;
    host.return_percent = 50;
    host.return_max = 2;
    host.hold_returns = 1'b0;
    transport.mode = CONTEXT_RANDOM;
    transport.idle_percent = 0;
    long_handlers = core_handlers[limited_core];
    for (int i = 0; i < 24; i++) begin
      batch = new(i % 4);
      for (int m = 0; m < 6; m++) begin
        if (m % 2 == 0) begin
          batch.add_message(random, pick(long_handlers), 200 + i % 5, MAX_LENGTH - random.below(8));
        end else begin
          batch.add_message(random, pick(all_handlers), 200 + m, random.range(0, MAX_LENGTH));
        end
      end
      transport.push(batch);
    end

    start = cycle;
    reached = 1'b0;
    while (!reached) begin
      @(negedge clk);
      reached = transport.mid_batch(0) && transport.mid_batch(1) && transport.mid_batch(2) &&
                transport.mid_batch(3) && model.current != null && model.current.core == limited_core &&
                model.current.beats() == 8 && model.current_beat >= 2 && model.outstanding[limited_core] == 1;
      if (cycle - start > 20000) begin
        model.fail("bench: no moment with every context_id mid-batch and a long packet at its credit limit");
        break;
      end
    end
    if (phase != (clk_ctrl ? 0 : 1)) begin
      @(negedge clk);
    end
    core_reset_on();
    if (with_ctrl) begin
      ctrl_reset_on();
    end
    @(posedge clk);
    @(negedge clk);

    // waiting on the ports for the first cycle after the reset
    batch = new(2);
    batch.add_message(random, 5, 33, 10);
    batch.add_message(random, 6, 34, 0);
    transport.push(batch);
    host.force_return(0, 1);
    host_prompt();
    wait_cycles(hold - 1);
    @(negedge clk);
    if (with_ctrl) begin
      ctrl_reset_off();
    end
    core_reset_off();
    release_cycle = cycle;

    // a core resource is asked for back to back until the sweep ends
    start = cycle;
    forever begin
      read_register(REG_CREDIT_LIMIT, data, response);
      if (response === RESP_OKAY) begin
        break;
      end
      if (cycle - start > 4 * SWEEP_CYCLES) begin
        model.fail("credit limit never readable after a core reset");
        break;
      end
    end
    wait_core_ready();
    wait_idle(2000, "traffic after reset");
    if (first_ready_cycle < 0 || first_ready_cycle - release_cycle > SWEEP_CYCLES + 64) begin
      model.fail($sformatf("ingress first ready %0d cycles after the core reset", first_ready_cycle - release_cycle));
    end
    check_counters();
    for (int h = 0; h < 8; h++) begin
      read_check(REG_TABLE + 12'(4 * h));
    end
    check_credits_quiet();
  endtask

  task automatic test_resets();
    host_prompt();
    load_handlers(16);
    set_all_limits(8);
    send_traffic(100, all_handlers, 0, MAX_LENGTH, 0, 30, 1, 8);
    wait_idle();

    core_reset_in_traffic(CORE_RESET_MIN, 0, 1'b0);
    core_reset_in_traffic(CORE_RESET_MIN, 1, 1'b0);
    core_reset_in_traffic(90, 0, 1'b0);
    core_reset_in_traffic(CORE_RESET_MIN, 1, 1'b1);
    core_reset_in_traffic(CORE_RESET_MIN, 0, 1'b1);

    // traffic and credits are whole again
    load_handlers(32);
    set_all_limits(3);
    host_prompt();
    host.return_percent = 50;
    send_traffic(300, all_handlers, 0, MAX_LENGTH, 0, 100, 1, 10);
    wait_idle(40000, "traffic after the resets");
  endtask

  // control reset cutting a table access at a chosen cycle
  task automatic ctrl_reset_during_access(int offset, int phase, bit write, int index, int known);
    logic [31:0] value;

    value = table_entry(1'b1, random.below(model.num_queues), random.below(16), random.below(1 << 23));
    fork
      begin
        if (write) begin
          write_register(REG_TABLE + 12'(4 * index), value);
        end else begin
          read_check(REG_TABLE + 12'(4 * index));
        end
      end
      begin
        wait_cycles(offset);
        wait_phase(phase);
        ctrl_reset_on();
        wait_cycles(2 * CTRL_RESET_MIN);
        @(negedge clk);
        ctrl_reset_off();
      end
    join

    // the next request must get its own answer
    read_check(REG_TABLE + 12'(4 * known));
    read_check(REG_TABLE + 12'(4 * index));
  endtask

  // A master that is not reset presents a STATUS read or a table write first at the given edge of a control
  // reset, with rready and bready high. rst_ctrl_n falls 300 ps after a clk_ctrl edge and is released after
  // nine clk_ctrl cycles. A transfer still waiting then is taken and answered after the release. One taken
  // before the slave's reset acts is lost with it, so the master stops waiting for its response at the
  // release, and any later response fails as one with nothing outstanding.
  localparam int OUTSIDE_HANDLER = 160;

  task automatic outside_master_case(int first_edge, bit write);
    logic [11:0] address;
    logic [31:0] value;
    string what;
    int epoch;
    int phase_start;
    int count;
    bit lost;

    address = write ? REG_TABLE + 12'(4 * (OUTSIDE_HANDLER + first_edge)) : REG_STATUS;
    value = table_entry(1'b1, random.below(model.num_queues), random.below(16), random.below(1 << 23));
    what = "STATUS read";
    if (write) begin
      what = "table write";
    end
    what = $sformatf("%s presented first at control reset edge %0d", what, first_edge);
    epoch = core_epoch;
    phase_start = core_phase();
    outside_read_edge = 0;
    outside_address_edge = 0;
    outside_data_edge = 0;
    outside_responses = 0;
    foreach (outside_high[i]) begin
      outside_high[i] = 1'b0;
    end

    @(posedge clk_ctrl);
    master_outside_reset = 1'b1;
    #0.3;
    rst_ctrl_n = 1'b0;
    next_bready = 1'b1;
    next_rready = 1'b1;
    for (int edge_count = 1; edge_count <= 9; edge_count++) begin
      if (edge_count == first_edge) begin
        if (write) begin
          write_address_done = 1'b0;
          write_data_done = 1'b0;
          write_latency = -1;
          write_phase = TRANSFER_REQUEST;
          next_awaddr = address;
          next_wdata = value;
          next_wstrb = 4'hF;
          next_awvalid = 1'b1;
          next_wvalid = 1'b1;
        end else begin
          read_latency = -1;
          read_phase = TRANSFER_REQUEST;
          next_araddr = address;
          next_arvalid = 1'b1;
        end
      end
      @(posedge clk_ctrl);
    end
    #0.3;
    rst_ctrl_n = 1'b1;

    lost = write ? (outside_address_edge != 0 || outside_data_edge != 0) : outside_read_edge != 0;
    if (lost) begin
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      write_phase = TRANSFER_IDLE;
      read_phase = TRANSFER_IDLE;
      if (write) begin
        model.write_cut(address, value, 4'hF);
      end
      $display("control reset: %s, taken at edge %0d and lost with the reset (%0d responses before the release)",
               what, write ? outside_address_edge : outside_read_edge, outside_responses);
      repeat (CTRL_READY_EDGE + 4) @(posedge clk_ctrl);
    end else begin
      count = 0;
      while ((write ? write_phase : read_phase) != TRANSFER_DONE && count <= CONTROL_TIMEOUT) begin
        @(posedge clk_ctrl);
        count++;
      end
      if (count > CONTROL_TIMEOUT) begin
        model.fail($sformatf("%s: not answered %0d cycles after the release", what, CONTROL_TIMEOUT));
      end else begin
        if (write) begin
          model.check_write(address, value, 4'hF, availability(epoch, phase_start), write_response);
        end else begin
          model.check_read(address, availability(epoch, phase_start), status_allowed(epoch, phase_start), 1'b0,
                           read_response, read_data);
        end
        $display("control reset: %s, answered %0d edges after the release", what, count);
      end
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      write_phase = TRANSFER_IDLE;
      read_phase = TRANSFER_IDLE;
    end
    master_outside_reset = 1'b0;
    repeat (4) @(posedge clk_ctrl);
  endtask

  task automatic test_control_reset();
    int index;

    load_handlers(32);
    for (int i = 0; i < 24; i++) begin
      write_entry(100 + i, 1'b1, i % model.num_queues, i % 16, 5000 + i);
    end
    set_all_limits(6);
    host_prompt();
    host.return_percent = 60;
    host.ready_percent = 90;
    transport.mode = CONTEXT_RANDOM;

    // with traffic on, so that lookups compete for the table
    for (int offset = 0; offset < 14; offset++) begin
      send_traffic(30, all_handlers, 0, 100, 0, 200, 2, 8);
      for (int phase = 0; phase < 2; phase++) begin
        index = 100 + (offset + 7 * phase) % 20;
        ctrl_reset_during_access(offset, phase, 1'b1, index, 120 + phase);
        ctrl_reset_during_access(offset, phase, 1'b0, index, 121 - phase);
      end
    end

    // alone in mid-traffic, at its minimum length, with nothing pending
    send_traffic(400, all_handlers, 0, MAX_LENGTH, 0, 200, 2, 8);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random.range(20, 120));
      wait_phase(i % 2);
      ctrl_reset_on();
      wait_cycles(2 * CTRL_RESET_MIN);
      @(negedge clk);
      ctrl_reset_off();
      read_check(REG_CREDIT_LIMIT + 12'(4 * i));
      read_check(REG_STATUS);
    end
    wait_idle(40000, "traffic across control resets");
    for (int h = 0; h < 32; h += 3) begin
      read_check(REG_TABLE + 12'(4 * h));
    end
    for (int c = 0; c < NUM_CORES; c++) begin
      read_check(REG_CREDIT_LIMIT + 12'(4 * c));
    end
    check_credits_quiet();

    // a long control reset with a request outstanding
    fork
      read_check(REG_TABLE + 12'(4 * 101));
      begin
        wait_cycles(3);
        @(negedge clk);
        ctrl_reset_on();
        wait_cycles(300);
        @(negedge clk);
        ctrl_reset_off();
      end
    join
    read_check(REG_TABLE + 12'(4 * 102));

    // a master that the control reset does not reach
    for (int first_edge = 1; first_edge <= 6; first_edge++) begin
      outside_master_case(first_edge, 1'b0);
      outside_master_case(first_edge, 1'b1);
    end
    for (int first_edge = 1; first_edge <= 6; first_edge++) begin
      read_check(REG_TABLE + 12'(4 * (OUTSIDE_HANDLER + first_edge)));
    end
    read_check(REG_STATUS);
  endtask

  // each reset at its minimum length, stepped over the cycles of a control transfer and over both clk phases
  task automatic test_reset_phases();
    int kind;

    load_handlers(4);
    host_prompt();
    model.keep_recent = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (kind = 0; kind < 3; kind++) begin
          if (kind != 0) begin
            write_entry(50, 1'b1, 2, 5, 50 + offset);
            set_limit(5, 2);
          end
          fork
            begin
              case ((offset + kind) % 3)
                0: write_entry(51, 1'b1, 1, 1, offset);
                1: read_check(REG_TABLE + 12'(4 * 50));
                default: read_check(REG_STATUS);
              endcase
            end
            begin
              wait_cycles(offset);
              wait_phase(phase);
              if (kind != 1) begin
                ctrl_reset_on();
              end
              if (kind != 0) begin
                core_reset_on();
              end
              // both minimum lengths are 16 clk cycles
              wait_cycles(CORE_RESET_MIN);
              @(negedge clk);
              if (kind != 1) begin
                ctrl_reset_off();
              end
              if (kind != 0) begin
                core_reset_off();
              end
            end
          join
          read_check(REG_CONFIG);
          if (kind != 0) begin
            wait_core_ready();
          end

          // back in service
          write_entry(50, 1'b1, 2, 5, 50 + offset);
          set_limit(5, 2);
          read_check(REG_TABLE + 12'(4 * 50));
          refresh_handlers();
          send_one(offset % 4, 50, 7, random.range(0, MAX_LENGTH));
          wait_idle(2000, "message after a reset");
          check_recent("lone message after a reset");
        end
      end
    end

    // core reset released at each cycle of a control transfer issued during the reset
    for (int offset = 0; offset < 12; offset++) begin
      wait_phase(offset % 2);
      core_reset_on();
      wait_cycles(CORE_RESET_MIN);
      fork
        begin
          if (offset % 2 == 0) begin
            read_check(REG_TABLE + 12'(4 * 50));
          end else begin
            write_entry(50, 1'b1, 2, 5, offset);
          end
        end
        begin
          wait_cycles(offset);
          @(negedge clk);
          core_reset_off();
        end
      join
      wait_core_ready();
      read_check(REG_TABLE + 12'(4 * 50));
      write_entry(50, 1'b1, 2, 5, offset);
      set_limit(5, 1);
      refresh_handlers();
      send_one(offset % 4, 50, 8, random.range(0, 40));
      wait_idle(2000, "message after a reset");
      check_recent("lone message after a reset in a control transfer");
    end
    model.keep_recent = 1'b0;
    check_counters();
    report_bounds(1'b1, 1'b0);
  endtask

  // ordering

  typedef struct {
    int delay;
    int context_id;
    int source;
    int queue;
    int length;
    bit join_next;
    int limit_core;
    int limit_value;
  } order_step_t;

  int ordering_handler[16];

  function automatic order_step_t message_step(int delay, int context_id, int source, int queue, int length,
                                               bit join_next = 1'b0);
    order_step_t step;
    step.delay = delay;
    step.context_id = context_id;
    step.source = source;
    step.queue = queue;
    step.length = length;
    step.join_next = join_next;
    step.limit_core = -1;
    step.limit_value = 0;
    return step;
  endfunction

  function automatic order_step_t limit_step(int delay, int core, int value);
    order_step_t step;
    step = message_step(delay, 0, 0, 0, 0);
    step.limit_core = core;
    step.limit_value = value;
    return step;
  endfunction

  // queue q is served by handler ordering_handler[q] on core q
  task automatic run_steps(string name, order_step_t steps[$]);
    amu_batch open[4];
    for (int x = 0; x < 4; x++) begin
      open[x] = null;
    end
    foreach (steps[i]) begin
      wait_cycles(steps[i].delay);
      if (steps[i].limit_core >= 0) begin
        set_limit(steps[i].limit_core, steps[i].limit_value);
      end else begin
        if (open[steps[i].context_id] == null) begin
          open[steps[i].context_id] = new(steps[i].context_id);
        end
        open[steps[i].context_id].add_message(random, ordering_handler[steps[i].queue % model.num_queues],
                                           steps[i].source, steps[i].length);
        if (!steps[i].join_next) begin
          transport.push(open[steps[i].context_id]);
          open[steps[i].context_id] = null;
        end
      end
    end
    for (int x = 0; x < 4; x++) begin
      if (open[x] != null) begin
        transport.push(open[x]);
      end
    end
    wait_idle(20000, name);
  endtask

  // replay of the ordering counterexamples in tests/cases

  function automatic void split_words(string line, ref string words[$]);
    int start;
    byte character;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (start >= 0) begin
          words.push_back(line.substr(start, i - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic amu_batch case_batch(string name, int context_id, string words[$], int first);
    amu_batch batch;
    int handler;
    int source;
    int length;
    batch = new(context_id);
    for (int i = first; i < words.size(); i++) begin
      if ($sscanf(words[i], "%d:%d:%d", handler, source, length) != 3) begin
        model.fail($sformatf("%s: cannot read message %s", name, words[i]));
      end
      batch.add_message(random, handler, source, length);
    end
    return batch;
  endfunction

  task automatic limit_later(int delay, int core, int value);
    limit_threads++;
    fork
      begin
        wait_cycles(delay);
        set_limit(core, value);
        limit_threads--;
      end
    join_none
  endtask

  task automatic replay_case(string name);
    int file;
    string line;
    string words[$];
    string expectations[$];
    amu_batch batch;
    amu_batch item;
    int copies;
    int source;
    int count;
    bit mismatch;
    longint start;

    file = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (file == 0) begin
      model.fail($sformatf("case file %s not found", name));
      return;
    end

    // sequence numbers start at 0 only after a core reset
    @(negedge clk);
    core_reset_on();
    wait_cycles(CORE_RESET_MIN);
    @(negedge clk);
    core_reset_off();
    wait_core_ready();
    host_prompt();
    transport.mode = CONTEXT_IN_ORDER;
    limit_threads = 0;

    while ($fgets(line, file) > 0) begin
      split_words(line, words);
      if (words.size() == 0 || words[0] == "trace") begin
        continue;
      end
      copies = 1;
      if (words[0] == "repeat") begin
        copies = words[1].atoi();
        words.delete(0);
        words.delete(0);
      end
      case (words[0])
        "table": write_entry(words[1].atoi(), 1'b1, words[2].atoi(), words[3].atoi(), 4096 + words[1].atoi());
        "limit": set_limit(words[1].atoi(), words[2].atoi());
        "after": limit_later(words[1].atoi(), words[3].atoi(), words[4].atoi());
        "batch": begin
          batch = case_batch(name, words[1].atoi(), words, 2);
          repeat (copies) begin
            transport.push_ordered(batch.copy());
          end
        end
        "begin": begin
          batch = case_batch(name, words[1].atoi(), words, 2);
          batch.pause_beats = 1;
          transport.push_ordered(batch);
        end
        "finish": begin
          item = new(words[1].atoi());
          item.resume = 1'b1;
          transport.push_ordered(item);
        end
        "idle": begin
          item = new(0);
          item.idle_cycles = words[1].atoi();
          transport.push_ordered(item);
        end
        "expect": expectations.push_back(line);
        default: model.fail($sformatf("%s: cannot read line %s", name, line));
      endcase
    end
    $fclose(file);
    refresh_handlers();

    start = cycle;
    while (transport.busy() || limit_threads != 0) begin
      @(posedge clk);
      if (cycle - start > 300000) begin
        model.fail($sformatf("%s: stream never finished", name));
        break;
      end
    end
    wait_idle(20000, name);

    foreach (expectations[e]) begin
      split_words(expectations[e], words);
      source = words[1].atoi();
      if (words[2] == "count") begin
        count = words[3].atoi();
        mismatch = model.dispatched[source] != count;
      end else begin
        count = words.size() - 2;
        mismatch = model.dispatched[source] != count;
        for (int i = 0; i < count && !mismatch; i++) begin
          mismatch = model.dispatched_sequence[source][i] != words[2 + i].atoi();
        end
      end
      if (mismatch) begin
        model.fail($sformatf("%s: source %0d dispatched %0d times, first sequence numbers %p; %s", name, source,
                             model.dispatched[source], model.dispatched_sequence[source], expectations[e]));
      end
    end
    $display("%s: replayed", name);
    transport.mode = CONTEXT_RANDOM;
  endtask

  // messages of one source, four headers a beat, until its next sequence number is the one given
  task automatic send_source_until(int source, int handler, int target);
    amu_batch batch;
    int count;
    count = (target - model.issue[source] + 65536) % 65536;
    while (count > 0) begin
      batch = new(count % 4);
      for (int i = 0; i < 64 && count > 0; i++) begin
        batch.add_message(random, handler, source, 0);
        count--;
      end
      transport.push(batch);
      while (transport.backlog_bytes() > 8192) begin
        @(posedge clk);
      end
    end
    wait_idle(20000, "messages of one source");
  endtask

  // source 0 is lane 0 of its word: release numbers from 1024 read back one message at a time, then the
  // wrap to 0 while 65535 waits for a credit
  task automatic ordering_lane_zero();
    write_entry(40, 1'b1, 0, 0, 4000);
    write_entry(41, 1'b1, 1, 1, 4100);
    write_entry(42, 1'b1, 2, 2, 4200);
    refresh_handlers();
    set_limit(0, 255);
    set_limit(1, 0);
    set_limit(2, 255);
    host_prompt();
    transport.mode = CONTEXT_RANDOM;
    transport.idle_percent = 0;

    model.keep_recent = 1'b1;
    send_source_until(0, 40, 1030);
    check_recent("four headers a beat of source 0");
    for (int i = 0; i < 4; i++) begin
      send_one(i, (i % 2 == 0) ? 40 : 42, 0, 8 * i);
      wait_idle(2000, "lone message of source 0");
      check_recent("lone message of source 0");
      wait_cycles(8);
    end
    send_source_until(0, 40, 65535);
    check_recent("four headers a beat of source 0");
    model.keep_recent = 1'b0;

    send_one(1, 41, 0, 0);
    wait_cycles(40);
    send_one(2, 42, 0, 0);
    wait_cycles(100);
    if (model.expected[0].size() != 2) begin
      model.fail("source 0: a message left while 65535 waited for its credit");
    end
    set_limit(1, 8);
    wait_idle(2000, "source 0 across the wrap");
  endtask

  task automatic test_ordering();
    order_step_t steps[$];
    amu_batch batch;
    int queues;
    string cases[$];

    cases = '{"ordering_issue_bypass", "ordering_release_last", "ordering_release_this", "ordering_stage_broadcast",
              "ordering_reservation", "ordering_sequence_wrap"};
    foreach (cases[i]) begin
      replay_case(cases[i]);
    end

    queues = model.num_queues;
    for (int q = 0; q < queues; q++) begin
      ordering_handler[q] = 20 + q;
      write_entry(20 + q, 1'b1, q, q, 100 * q);
    end
    refresh_handlers();
    set_all_limits(8);
    host_prompt();

    // one source from four contexts, beat by beat
    transport.mode = CONTEXT_RANDOM;
    for (int b = 0; b < 48; b++) begin
      batch = new(b % 4);
      for (int m = 0; m < 5; m++) begin
        batch.add_message(random, ordering_handler[random.below(queues)], (m == 2) ? 6 : 5, random.range(0, 90));
      end
      transport.push(batch);
    end
    wait_idle(20000, "one source from four contexts");
    transport.mode = CONTEXT_ROUND_ROBIN;
    for (int b = 0; b < 32; b++) begin
      batch = new(b % 4);
      for (int m = 0; m < 4; m++) begin
        batch.add_message(random, ordering_handler[(b + m) % queues], 7, random.range(0, 40));
      end
      transport.push(batch);
    end
    wait_idle(20000, "one source, contexts in turn");

    // completions and grants of one source in adjacent cycles
    transport.mode = CONTEXT_RANDOM;
    for (int b = 0; b < 8; b++) begin
      batch = new(b % 4);
      for (int m = 0; m < 40; m++) begin
        batch.add_message(random, ordering_handler[(m + b) % 2 + 2 * (b % 2)], 9, (m % 3 == 0) ? 0 : 24);
      end
      transport.push(batch);
    end
    wait_idle(20000, "one source at full rate");
    for (int b = 0; b < 8; b++) begin
      batch = new(b % 4);
      for (int m = 0; m < 32; m++) begin
        batch.add_message(random, ordering_handler[m % queues], 10, 0);
      end
      transport.push(batch);
    end
    wait_idle(20000, "four headers of one source in a beat");

    // release broadcast against an enqueue of the same source, stepped cycle by cycle
    for (int gap = 0; gap < 14; gap++) begin
      steps.delete();
      steps.push_back(message_step(0, 0, 11, 0, 0));
      steps.push_back(message_step(gap, 1, 11, 1, 0));
      steps.push_back(message_step(0, 2, 11, 2, 24));
      run_steps($sformatf("broadcast gap %0d", gap), steps);
      steps.delete();
      steps.push_back(message_step(0, 0, 12, 3, 0, 1'b1));
      steps.push_back(message_step(0, 0, 12, 4, 0));
      steps.push_back(message_step(gap, 1, 12, 3, 40));
      steps.push_back(message_step(gap % 3, 2, 12, 4, 0));
      run_steps($sformatf("broadcast same queue gap %0d", gap), steps);
    end

    // heads held for order, released by credits at stepped times
    for (int gap = 0; gap < 10; gap++) begin
      steps.delete();
      steps.push_back(limit_step(0, 0, 0));
      steps.push_back(message_step(0, 0, 13, 0, 0));
      steps.push_back(message_step(0, 1, 13, 1, 0));
      steps.push_back(message_step(0, 2, 13, 2, 30));
      steps.push_back(message_step(gap, 3, 13, 0, 0));
      steps.push_back(limit_step(gap, 0, 8));
      steps.push_back(message_step(0, 1, 13, 1, 0));
      run_steps($sformatf("held head gap %0d", gap), steps);
    end
    steps.delete();
    for (int q = 0; q < 4; q++) begin
      steps.push_back(limit_step(0, q, 0));
    end
    for (int m = 0; m < 16; m++) begin
      steps.push_back(message_step(0, m % 4, 14, m % 4, 0));
    end
    for (int q = 3; q >= 0; q--) begin
      steps.push_back(limit_step(3, q, 8));
    end
    run_steps("heads released in reverse", steps);

    // random ordering pressure on few sources with scarce credits
    set_all_limits(2);
    host.return_percent = 30;
    host.return_max = 1;
    host.ready_percent = 70;
    send_traffic(600, all_handlers, 0, 64, 0, 3, 1, 6);
    wait_idle(40000, "few sources, scarce credits");

    ordering_lane_zero();
    report_bounds(1'b1, 1'b1);
  endtask

  task automatic test_random();
    int invalid[$];
    amu_batch batch;
    int handler;
    int reserved;
    int length;
    logic [31:0] data;
    logic [1:0] response;

    for (int segment = 0; segment < 8; segment++) begin
      // new table and limits while quiet
      for (int h = 0; h < 40; h++) begin
        write_entry(h, random.chance(85), random.below(model.num_queues), random.below(16), random.below(1 << 23));
      end
      refresh_handlers();
      invalid.delete();
      for (int h = 0; h < 40; h++) begin
        if (!model.entry_valid(model.table_value[h])) begin
          invalid.push_back(h);
        end
      end
      invalid.push_back(255);
      for (int c = 0; c < NUM_CORES; c++) begin
        set_limit(c, random.range(0, 6));
      end
      host.ready_percent = random.range(50, 100);
      host.return_percent = random.range(20, 100);
      host.return_max = random.range(1, 15);
      host.largest_first = random.chance(50);
      host.hold_returns = 1'b0;
      transport.mode = random.below(3);
      transport.idle_percent = random.chance(50) ? 0 : random.range(1, 40);

      for (int b = 0; b < 120; b++) begin
        batch = new(random.below(4));
        for (int m = random.range(1, 8); m > 0; m--) begin
          handler = pick(all_handlers);
          reserved = 0;
          length = pick_length(0, MAX_LENGTH);
          case (random.below(40))
            0: handler = pick(invalid);
            1: reserved = random.range(1, 127);
            2: length = random.range(MAX_LENGTH + 1, 255);
            default: begin
            end
          endcase
          batch.add_message(random, handler, (segment % 2 == 1) ? random.below(6) : random.below(NUM_SOURCES), length,
                            reserved, (length > MAX_LENGTH) ? random.below(64) : -1);
        end
        if (random.chance(4)) begin
          batch.add_message(random, pick(all_handlers), random.below(NUM_SOURCES), 100, 0, random.below(100));
        end
        transport.push(batch);
      end

      // control traffic alongside
      for (int i = 0; i < 20; i++) begin
        case (random.below(4))
          0: read_check(REG_TABLE + 12'(4 * random.below(40)));
          1: read_check(REG_CREDIT_LIMIT + 12'(4 * random.below(16)));
          2: read_check(REG_STATUS);
          default: read_register(REG_CREDIT_IN_USE + 12'(4 * random.below(16)), data, response);
        endcase
        wait_cycles(random.range(0, 50));
      end
      wait_cycles(random.range(0, 400));
      for (int c = 0; c < NUM_CORES; c++) begin
        if (model.credit_limit[c] == 0) begin
          set_limit(c, random.range(1, 4));
        end
      end
      wait_idle(60000, $sformatf("random segment %0d", segment));
      check_credits_quiet();
      check_counters();
    end
    stalled_headers();
  endtask

  // messages of many sources into two queues whose core is held at a credit limit of 0 and then 1, so
  // that the queues fill and a beat's tail and next header wait in the finder behind a stalled allocation
  task automatic stalled_headers();
    amu_batch batch;
    int handlers[$];

    for (int h = 60; h < 64; h++) begin
      write_entry(h, 1'b1, h % 2, 3, 1000 + h);
      handlers.push_back(h);
    end
    set_limit(3, 0);
    host.ready_percent = 100;
    host.return_percent = 10;
    host.return_max = 1;
    host.hold_returns = 1'b0;
    transport.mode = CONTEXT_RANDOM;
    transport.idle_percent = 0;
    for (int b = 0; b < 48; b++) begin
      batch = new(random.below(4));
      for (int m = 0; m < 10; m++) begin
        batch.add_message(random, handlers[random.below(handlers.size())], random.below(NUM_SOURCES),
                          random.chance(50) ? random.range(0, 16) : random.range(17, 80));
      end
      transport.push(batch);
    end
    wait_cycles(1000);
    set_limit(3, 1);
    wait_cycles(3000);
    set_limit(3, 8);
    host.return_percent = 100;
    wait_idle(60000, "stalled headers");
    check_credits_quiet();
  endtask

endmodule
