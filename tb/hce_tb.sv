`timescale 1ns/1ps

module hce_tb;
  import hce_tb_pkg::*;
  import hce_bench_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_HUNG = 3;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h00C;
  localparam logic [11:0] ADDRESS_INVALIDATE = 12'h100;
  localparam logic [11:0] ADDRESS_INVALIDATE_ALL = 12'h104;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h108;
  localparam logic [11:0] ADDRESS_CORE_STATUS = 12'h10C;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h4843_4501;
  localparam logic [31:0] CONFIG_VALUE = 32'h0014_0808;
  localparam logic [31:0] CONFIG_MASK = 32'h00ff_ff0f;
  localparam int COUNTER_COUNT = 10;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic        at_once;
  } ahb_request_t;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_hst = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         rst_hst_n = 1'b1;
  logic         txh_valid = 1'b0;
  logic         txh_ready;
  logic [127:0] txh_data = '0;
  logic [10:0]  txh_stream = '0;
  logic         rxh_valid;
  logic         rxh_ready = 1'b0;
  logic [127:0] rxh_data;
  logic [10:0]  rxh_stream;
  logic         txf_valid;
  logic [255:0] txf_data;
  logic         txf_credit = 1'b0;
  logic         txf_resync = 1'b0;
  logic         rxf_valid = 1'b0;
  logic [255:0] rxf_data = '0;
  logic         rxf_credit;
  logic         rxf_verdict_valid = 1'b0;
  logic         rxf_verdict_ok = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [575:0] dma_in = '0;
  logic [575:0] dma_out;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // BUS READY
  // The interconnect passes hreadyout on only while this subordinate owns the
  // data phase. Its decoder selects the subordinate for every address, so it
  // owns each data phase from the first edge after a fab reset. Before that
  // no data phase is pending and the bus ready is 1, whatever hreadyout is.
  logic ahb_data_phase = 1'b0;

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      ahb_data_phase <= 1'b0;
    end else begin
      ahb_data_phase <= 1'b1;
    end
  end

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  hce dut (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .clk_hst           (clk_hst),
    .clk_scan          (clk_scan),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .rst_hst_n         (rst_hst_n),
    .txh_valid         (txh_valid),
    .txh_ready         (txh_ready),
    .txh_data          (txh_data),
    .txh_stream        (txh_stream),
    .rxh_valid         (rxh_valid),
    .rxh_ready         (rxh_ready),
    .rxh_data          (rxh_data),
    .rxh_stream        (rxh_stream),
    .txf_valid         (txf_valid),
    .txf_data          (txf_data),
    .txf_credit        (txf_credit),
    .txf_resync        (txf_resync),
    .rxf_valid         (rxf_valid),
    .rxf_data          (rxf_data),
    .rxf_credit        (rxf_credit),
    .rxf_verdict_valid (rxf_verdict_valid),
    .rxf_verdict_ok    (rxf_verdict_ok),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .dma_in            (dma_in),
    .dma_out           (dma_out),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 0.941;
  bit    finished = 1'b0;
  Bench  bench;

  // CLOCKS
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  initial begin
    #1.15;
    forever begin
      clk_hst = 1'b1;
      #0.5;
      clk_hst = 1'b0;
      #0.5;
    end
  end

  localparam real FAB_PERIOD_NS = 2.0;

  initial begin
    #1.3;
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #2.0;
    forever begin
      clk_scan = 1'b1;
      #5.0;
      clk_scan = 1'b0;
      #5.0;
    end
  end

  // CORE DOMAIN
  always @(posedge clk_core) begin
    core_sample_t sample;
    core_drive_t  drive;
    sample.rst_core_n = rst_core_n;
    sample.txh_valid = txh_valid;
    sample.txh_ready = txh_ready;
    sample.txh_data = txh_data;
    sample.txh_stream = txh_stream;
    sample.rxh_valid = rxh_valid;
    sample.rxh_ready = rxh_ready;
    sample.rxh_data = rxh_data;
    sample.rxh_stream = rxh_stream;
    sample.txf_valid = txf_valid;
    sample.txf_data = txf_data;
    sample.txf_credit = txf_credit;
    sample.rxf_credit = rxf_credit;
    sample.rxf_data = rxf_data;
    sample.scan_out = scan_out;
    drive = bench.core_step(sample);
    txh_valid <= drive.txh_valid;
    txh_data <= drive.txh_data;
    txh_stream <= drive.txh_stream;
    rxh_ready <= drive.rxh_ready;
    txf_credit <= drive.txf_credit;
    txf_resync <= drive.txf_resync;
    rxf_valid <= drive.rxf_valid;
    rxf_data <= drive.rxf_data;
    rxf_verdict_valid <= drive.rxf_verdict_valid;
    rxf_verdict_ok <= drive.rxf_verdict_ok;
  end

  // HOST DMA
  // The model follows the specified domain reset: both stages clear at the
  // edge after the first edge at which rst_hst_n is low, whether or not it
  // is still low there, and at every later edge at which it is low.
  logic [575:0] dma_stage_one = '0;
  logic [575:0] dma_stage_two = '0;
  bit           hst_clear;
  int           hst_low_edges = 0;
  bit           hst_started = 1'b0;

  always @(posedge clk_hst) begin
    logic [575:0] next_dma;
    bit           transition;
    hst_clear = hst_low_edges == 1 || (hst_low_edges > 1 && !rst_hst_n);
    if (!rst_hst_n) begin
      hst_low_edges++;
    end else begin
      hst_low_edges = 0;
    end
    transition = !rst_hst_n && hst_low_edges <= 2;
    if (hst_started && dma_out !== dma_stage_two && !(transition && dma_out === '0)) begin
      bench.fail("dma_out differs from dma_in two clk_hst cycles earlier");
    end
    dma_stage_two = hst_clear ? '0 : dma_stage_one;
    dma_stage_one = hst_clear ? '0 : dma_in;
    if (!rst_hst_n && hst_low_edges >= 3) begin
      hst_started = 1'b1;
    end
    for (int word = 0; word < 18; word++) begin
      next_dma[32*word +: 32] = $urandom;
    end
    dma_in <= next_dma;
  end

  // AHB-LITE MANAGER
  // One process runs every transfer, in the order the requests were posted.
  // Address and control carry noise outside their address phase, and so
  // does the write data outside a write's data phase, so that a value taken
  // from them at any other edge shows at the ports. The noise has its own
  // generator, which leaves the other processes' random draws as they were.
  // It changes 100 ps after an edge, clear of the design's sampling there.
  localparam real BUS_NOISE_DELAY_NS = 0.1;
  logic [31:0]    bus_noise_state = 32'h2545_f491;

  function automatic logic [31:0] bus_noise();
    bus_noise_state ^= bus_noise_state << 13;
    bus_noise_state ^= bus_noise_state >> 17;
    bus_noise_state ^= bus_noise_state << 5;
    return bus_noise_state;
  endfunction

  task automatic drive_idle_bus();
    logic [31:0] noise;
    noise = bus_noise();
    ahb_hsel <= noise[31];
    ahb_htrans <= 2'b00;
    ahb_haddr <= noise[11:0];
    ahb_hwrite <= noise[12];
    ahb_hsize <= noise[15:13];
    ahb_hburst <= noise[18:16];
    ahb_hprot <= noise[22:19];
  endtask

  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_read_data[int];
  int           ahb_response[int];
  int           ahb_posted = 0;
  int           ahb_completed = 0;

  initial begin
    ahb_request_t request;
    int           waited;
    int           response;
    bit           error_wait;
    bit           any_error_wait;
    logic [31:0]  data;
    forever begin
      wait (ahb_requests.size() > 0);
      request = ahb_requests.pop_front();
      response = RESP_OKAY;
      data = '0;
      waited = 0;
      if (!request.at_once) begin
        @(posedge clk_fab);
      end
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= request.address;
      ahb_hwrite <= request.write;
      ahb_hsize <= request.size;
      ahb_hburst <= 3'd0;
      ahb_hprot <= 4'b0011;
      ahb_hwdata <= bus_noise();

      // Address phase
      forever begin
        @(posedge clk_fab);
        if (!rst_fab_n) begin
          response = RESP_ABORTED;
          break;
        end
        if (ahb_hready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > 200) begin
          response = RESP_HUNG;
          break;
        end
      end
      #(BUS_NOISE_DELAY_NS);
      drive_idle_bus();
      ahb_hwdata <= request.write ? request.data : bus_noise();

      // Data phase
      error_wait = 1'b0;
      any_error_wait = 1'b0;
      if (response == RESP_OKAY) begin
        forever begin
          @(posedge clk_fab);
          if (!rst_fab_n) begin
            response = RESP_ABORTED;
            break;
          end
          if (ahb_hready === 1'b1) begin
            response = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
            data = ahb_hrdata;
            break;
          end
          error_wait = ahb_hresp === 1'b1;
          any_error_wait = any_error_wait || error_wait;
          waited++;
          if (waited > 200) begin
            response = RESP_HUNG;
            break;
          end
          #(BUS_NOISE_DELAY_NS);
          drive_idle_bus();
        end
      end
      #(BUS_NOISE_DELAY_NS);
      ahb_hwdata <= bus_noise();
      if (response == RESP_ERROR && !error_wait) begin
        bench.fail($sformatf("AHB ERROR at %h without its first cycle (hresp 1, hreadyout 0)", request.address));
      end
      if (response == RESP_OKAY && any_error_wait) begin
        bench.fail($sformatf("AHB access at %h raised hresp and then completed OKAY", request.address));
      end
      if (response == RESP_HUNG) begin
        bench.fail($sformatf("AHB access at %h hung", request.address));
      end
      ahb_read_data[ahb_completed] = data;
      ahb_response[ahb_completed] = response;
      ahb_completed++;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input bit at_once, output logic [31:0] read_data,
                            output int response);
    int ticket;
    ticket = ahb_posted;
    ahb_posted++;
    ahb_requests.push_back({write, address, write_data, size, at_once});
    wait (ahb_completed > ticket);
    read_data = ahb_read_data[ticket];
    response = ahb_response[ticket];
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_access(1'b0, address, 32'd0, 3'd2, 1'b0, data, response);
    if (response != RESP_OKAY) begin
      bench.fail($sformatf("AHB read of %h gave response %0d", address, response));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int          response;
    logic [31:0] unused;
    ahb_access(1'b1, address, data, 3'd2, 1'b0, unused, response);
    if (response != RESP_OKAY) begin
      bench.fail($sformatf("AHB write of %h gave response %0d", address, response));
    end
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    int          response;
    logic [31:0] data;
    ahb_access(write, address, 32'hdead_beef, size, 1'b0, data, response);
    if (response != RESP_ERROR) begin
      bench.fail($sformatf("AHB %s at %h size %0d gave response %0d, expected ERROR", write ? "write" : "read",
                           address, size, response));
    end
  endtask

  task automatic ahb_expect_value(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench.fail($sformatf("AHB read of %h gave %h, expected %h", address, data & mask, expected & mask));
    end
  endtask

  // Stream -1 writes INVALIDATE_ALL.
  task automatic invalidate(int stream, bit at_once = 1'b0);
    int          index;
    int          generation;
    int          response;
    logic [31:0] data;
    index = -1;
    generation = bench.tx_model.generation;
    if (stream < CONTEXT_COUNT) begin
      index = bench.tx_model.open_event(stream, bench.core_edge);
    end
    ahb_access(1'b1, (stream < 0) ? ADDRESS_INVALIDATE_ALL : ADDRESS_INVALIDATE, 32'(stream), 3'd2, at_once, data,
               response);
    if (response == RESP_OKAY) begin
      bench.tx_model.close_event(index, generation, bench.core_edge + 1);
    end else begin
      bench.fail($sformatf("INVALIDATE of stream %0d gave response %0d", stream, response));
    end
  endtask

  task automatic read_counter(int counter, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(ADDRESS_COUNTERS + 12'(8 * counter), low);
    ahb_read(ADDRESS_COUNTERS + 12'(8 * counter + 4), high);
    if (high[31:16] !== 16'd0) begin
      bench.fail($sformatf("counter %0d HI bits 31:16 are %h", counter, high[31:16]));
    end
    value = longint'({high[15:0], low});
  endtask

  task automatic read_snapshots(output longint values[COUNTER_COUNT]);
    ahb_write(ADDRESS_SNAPSHOT, 32'd1);
    for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
      read_counter(counter, values[counter]);
    end
  endtask

  // Needs a drained core, so that every count holds still.
  task automatic check_counters(string where);
    longint      values[COUNTER_COUNT];
    logic [31:0] data;
    read_snapshots(values);
    for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
      bench.check_counter(where, counter, values[counter]);
    end
    ahb_read(ADDRESS_CORE_STATUS, data);
    bench.check_core_status(where, data);
  endtask

  // A reset that falls on a clock edge races the synchronizer in simulation,
  // so a fall within 50 ps of a clk_core edge is moved 100 ps later.
  task automatic avoid_core_edge();
    real phase;
    phase = $realtime - 1.0;
    phase = phase - core_period_ns * $floor(phase / core_period_ns);
    if (phase < 0.05 || phase > core_period_ns - 0.05) begin
      #0.1;
    end
  endtask

  // Returns 150 ps after a clk_fab edge whose next edge falls between low_ns
  // and high_ns after a clk_core edge. An access posted at once then has its
  // address phase at that phase of clk_core.
  task automatic wait_fab_phase(real low_ns, real high_ns);
    real phase;
    forever begin
      @(posedge clk_fab);
      phase = $realtime + FAB_PERIOD_NS - 1.0;
      phase = phase - core_period_ns * $floor(phase / core_period_ns);
      if (phase >= low_ns && phase < high_ns) begin
        break;
      end
    end
    #0.15;
  endtask

  // RESET PULSES
  // Each pulse holds its reset low for a whole number of its clock's periods.
  task automatic pulse_core_reset(int cycles, bit before_edge);
    @(posedge clk_core);
    if (before_edge) begin
      #(core_period_ns - 0.05);
    end else begin
      #(core_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    end
    rst_core_n = 1'b0;
    #(core_period_ns * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(int cycles, bit before_edge);
    @(posedge clk_fab);
    if (before_edge) begin
      #1.95;
    end else begin
      #(0.2 + 1.6 * real'($urandom_range(1000)) / 1000.0);
    end
    rst_fab_n = 1'b0;
    #(2.0 * cycles);
    rst_fab_n = 1'b1;
  endtask

  task automatic pulse_hst_reset(int cycles, bit before_edge);
    @(posedge clk_hst);
    if (before_edge) begin
      #0.95;
    end else begin
      #(0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
    end
    rst_hst_n = 1'b0;
    #(1.0 * cycles);
    rst_hst_n = 1'b1;
  endtask

  // TEST HELPERS
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_core_active();
    wait_core(1);
    while (!rst_core_n || bench.core_since_rise < longint'(bench.rx_hold_after_reset) + 20) begin
      wait_core(1);
    end
  endtask

  task automatic drain(string where);
    int waited;
    bench.tx_auto = 1'b0;
    bench.rx_stall = 1'b0;
    bench.rx_stall_permille = 0;
    bench.verdict_hold = 1'b0;
    bench.link_deliver = 1'b1;
    waited = 0;
    while (!bench.core_idle() && waited < 20000) begin
      wait_core(1);
      waited++;
    end
    if (!bench.core_idle()) begin
      bench.fail($sformatf("%s: traffic did not drain (%s)", where, bench.traffic_state()));
    end
    wait_core(40);
  endtask

  task automatic measure(int cycles);
    bench.window_tx = 0;
    bench.window_rx = 0;
    bench.window_cycles = 0;
    bench.window_open = 1'b1;
    wait_core(cycles);
    bench.window_open = 1'b0;
  endtask

  task automatic watch_occupancy(int reads, output int undo_peak, output int release_peak);
    logic [31:0] data;
    undo_peak = 0;
    release_peak = 0;
    repeat (reads) begin
      ahb_read(ADDRESS_CORE_STATUS, data);
      if (int'(data[15:8]) > undo_peak) begin
        undo_peak = int'(data[15:8]);
      end
      if (int'(data[23:16]) > release_peak) begin
        release_peak = int'(data[23:16]);
      end
      if (data[15:8] > 8'd20 || data[23:16] > 8'd20) begin
        bench.fail($sformatf("CORE_STATUS shows undo %0d and release %0d entries, over 20", data[15:8],
                             data[23:16]));
      end
      repeat ($urandom_range(6)) @(posedge clk_fab);
    end
  endtask

  // TESTS
  // The resets fall after time zero, so that the synchronizers see an edge
  // and assert before the first clock edge whatever state they start in.
  task automatic start_up();
    #0.2;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_hst_n = 1'b0;
    #40.1;
    rst_fab_n = 1'b1;
    rst_hst_n = 1'b1;
    #(core_period_ns * 12.5);
    rst_core_n = 1'b1;
    wait_core_active();
    ahb_expect_value(ADDRESS_STATUS, 32'd1, 32'd1);
  endtask

  task automatic test_workload();
    longint      start_ns;
    longint      count_before;
    longint      count_after;
    longint      value;
    longint      short_count;
    longint      full_count;
    logic [31:0] data;
    bench.link_mode = MODE_LOOPBACK;
    bench.use_streams(3, 180, 5);
    for (int i = 0; i < 8; i++) begin
      bench.auto_streams.push_back(1024 + 117 * i);
    end
    bench.set_verdict_latency(6, 6);
    bench.tx_rate_permille = 1000;
    bench.tx_full_permille = 60;
    bench.tx_auto = 1'b1;
    wait_core(1000);

    // Full rate window
    start_ns = longint'($realtime);
    fork
      measure(3000);
      begin
        repeat (3) begin
          repeat (200) @(posedge clk_fab);
          count_before = bench.count_tx_headers;
          ahb_write(ADDRESS_SNAPSHOT, 32'd1);
          count_after = bench.count_tx_headers;
          read_counter(0, value);
          if (value < count_before || value > count_after) begin
            bench.fail($sformatf("tx_headers snapshot %0d outside %0d to %0d", value, count_before, count_after));
          end
          read_counter(1, short_count);
          read_counter(2, full_count);
          if (value - short_count - full_count < 0 || value - short_count - full_count > 8) begin
            bench.fail($sformatf("snapshot of %0d headers taken against %0d short and %0d full is not from one cycle",
                                 value, short_count, full_count));
          end
          read_counter(5, value);
          ahb_read(ADDRESS_CORE_STATUS, data);
        end
      end
    join
    $display("FIGURE tx_headers_per_kcycle %0d", bench.window_tx * 1000 / bench.window_cycles);
    $display("FIGURE rx_headers_per_kcycle %0d", bench.window_rx * 1000 / bench.window_cycles);
    $display("FIGURE workload_window_start_ns %0d", start_ns);
    $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
    if (bench.window_tx < bench.window_cycles || bench.window_rx < bench.window_cycles) begin
      bench.fail($sformatf("full rate window took %0d and sent %0d headers in %0d cycles", bench.window_tx,
                           bench.window_rx, bench.window_cycles));
    end

    // Disturbed traffic
    bench.set_verdict_latency(2, 14);
    bench.bad_permille = 15;
    bench.bad_replay_permille = 50;
    bench.rx_stall_permille = 100;
    bench.rx_gap_permille = 50;
    bench.tx_rate_permille = 900;
    bench.tx_full_permille = 120;
    wait_core(2000);
    bench.bad_permille = 0;
    bench.bad_replay_permille = 0;
    bench.rx_gap_permille = 0;
    drain("workload");
    check_counters("workload");
  endtask

  task automatic test_latency();
    int stream;
    int length;
    bench.link_mode = MODE_LOOPBACK;
    bench.set_verdict_latency(3, 3);
    bench.tx_credit_delay = 1;

    // Contexts for the short headers below
    for (int s = 0; s < 24; s++) begin
      bench.push_header(s * 37, bench.full_header(s * 37), 2);
    end
    drain("latency set-up");
    bench.latency_check = 1'b1;

    // Lone headers
    for (int i = 0; i < 24; i++) begin
      stream = i * 37;
      bench.push_lone(stream, (i % 3 == 2) ? bench.full_header(stream) : bench.short_header(stream));
    end
    bench.push_header(5, bench.full_header(5), 12);
    drain("lone headers");

    // Bursts of short, full and mixed headers
    for (int kind = 0; kind < 3; kind++) begin
      for (int size = 2; size <= 12; size++) begin
        for (int i = 0; i < size; i++) begin
          stream = ((i + size) % 24) * 37;
          if (kind == 1 || (kind == 2 && $urandom_range(2) == 0)) begin
            bench.push_header(stream, bench.full_header(stream), (i == 0) ? 12 : 0);
          end else begin
            bench.push_header(stream, bench.short_header(stream), (i == 0) ? 12 : 0);
          end
        end
      end
    end
    for (int burst = 0; burst < 40; burst++) begin
      length = int'($urandom_range(10, 1));
      for (int i = 0; i < length; i++) begin
        stream = int'($urandom_range(23)) * 37;
        bench.push_header(stream, bench.random_header(stream, 300), (i == 0) ? int'($urandom_range(12, 1)) : 0);
      end
    end
    drain("bursts");
    bench.latency_check = 1'b0;
    $display("NOTE: %0d headers checked for latency, longest %0d cycles", bench.latency_checked, bench.latency_max);
    check_counters("latency");
  endtask

  task automatic check_depth(string where, logic [31:0] data);
    if (data[15:8] > 8'd20 || data[23:16] > 8'd20) begin
      bench.fail($sformatf("%s: CORE_STATUS shows undo %0d and release %0d entries, over 20", where, data[15:8],
                           data[23:16]));
    end
  endtask

  // Six flits of four short headers arrive back to back with verdicts held,
  // so unpack must stop with exactly 20 headers past it.
  task automatic fill_undo_log(int variant);
    int          serials[$];
    int          stream;
    int          waited;
    int          undo_peak;
    int          release_peak;
    logic [31:0] data;
    string       where;
    where = $sformatf("undo log at full depth, variant %0d", variant);
    wait_core(1);
    bench.verdict_hold = 1'b1;
    bench.link_deliver = 1'b0;
    for (int f = 0; f < 6; f++) begin
      for (int lane = 0; lane < 4; lane++) begin
        stream = 840 + (4 * f + lane + variant) % 12;
        bench.far_send(stream, bench.short_header(stream), 1'b0);
      end
      bench.far_close();
      serials.push_back(bench.far_last_serial());
    end
    bench.link_deliver = 1'b1;

    // Fill
    waited = 0;
    data = '0;
    while (data[15:8] != 8'd20 && waited < 100) begin
      ahb_read(ADDRESS_CORE_STATUS, data);
      check_depth(where, data);
      waited++;
    end
    wait_core(60);
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (data[15:8] != 8'd20 || data[23:16] != 8'd20) begin
      bench.fail($sformatf("%s: undo %0d and release %0d entries with verdicts held, expected 20 each", where,
                           data[15:8], data[23:16]));
    end

    // Verdicts
    if (variant == 1) begin
      bench.plan_bad(serials[0], 1);
    end
    if (variant == 2) begin
      bench.plan_bad(serials[2], 1);
    end
    bench.rx_stall = variant == 3;
    bench.verdict_hold = 1'b0;
    if (variant == 3) begin
      wait_core(60);
      ahb_read(ADDRESS_CORE_STATUS, data);
      check_depth(where, data);
      if (data[15:8] != 8'd0) begin
        bench.fail($sformatf("%s: %0d undo entries of verified flits left with rxh_ready low", where, data[15:8]));
      end
      bench.rx_stall = 1'b0;
    end
    watch_occupancy(8, undo_peak, release_peak);
    drain(where);
  endtask

  task automatic wait_undo_occupancy(string where, int entries);
    int          waited;
    logic [31:0] data;
    waited = 0;
    data = '0;
    while (int'(data[15:8]) != entries && waited < 100) begin
      ahb_read(ADDRESS_CORE_STATUS, data);
      check_depth(where, data);
      waited++;
    end
    wait_core(40);
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (int'(data[15:8]) != entries || int'(data[23:16]) != entries || data[24] !== 1'b0) begin
      bench.fail($sformatf("%s: CORE_STATUS shows undo %0d and release %0d entries, restoring %0d, expected %0d",
                           where, data[15:8], data[23:16], data[24], entries));
    end
  endtask

  // The log first settles at 20 minus in_flight entries, then more headers
  // arrive back to back, so unpack meets the depth with exactly in_flight
  // headers between unpack and write-back.
  task automatic fill_undo_log_in_steps(int in_flight);
    int          serials[$];
    int          header_index;
    int          stream;
    longint      restored_before;
    longint      restored_after;
    longint      dropped_before;
    logic [31:0] data;
    string       where;
    where = $sformatf("undo log filled with %0d headers in flight", in_flight);
    wait_core(1);
    bench.verdict_hold = 1'b1;
    dropped_before = bench.count_rx_dropped;
    header_index = 0;

    // Settled part
    bench.link_deliver = 1'b0;
    for (int f = 0; f < 5; f++) begin
      for (int lane = 0; lane < ((f == 4) ? 4 - in_flight : 4); lane++) begin
        stream = 840 + (header_index + 5 * in_flight) % 12;
        bench.far_send(stream, bench.short_header(stream), 1'b0);
        header_index++;
      end
      bench.far_close();
      serials.push_back(bench.far_last_serial());
    end
    bench.link_deliver = 1'b1;
    wait_undo_occupancy(where, 20 - in_flight);

    // Back-to-back part
    bench.link_deliver = 1'b0;
    for (int f = 0; f < 2; f++) begin
      for (int lane = 0; lane < 4; lane++) begin
        stream = 840 + (header_index + 5 * in_flight) % 12;
        bench.far_send(stream, bench.short_header(stream), 1'b0);
        header_index++;
      end
      bench.far_close();
    end
    bench.link_deliver = 1'b1;
    wait_undo_occupancy(where, 20);

    // Bad verdict on the oldest flit
    ahb_write(ADDRESS_SNAPSHOT, 32'd1);
    read_counter(8, restored_before);
    bench.plan_bad(serials[0], 1);
    bench.verdict_hold = 1'b0;
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (data[24] !== 1'b1) begin
      bench.fail($sformatf("%s: CORE_STATUS does not show RX restoring after the bad verdict", where));
    end
    drain(where);
    ahb_write(ADDRESS_SNAPSHOT, 32'd1);
    read_counter(8, restored_after);
    if (restored_after - restored_before != 20) begin
      bench.fail($sformatf("%s: %0d undo entries restored after a bad verdict on the oldest flit, expected 20", where,
                           restored_after - restored_before));
    end

    // Next header on every restored stream
    for (int s = 840; s < 852; s++) begin
      bench.far_send(s, bench.short_header(s), 1'b0);
    end
    bench.far_close();
    drain(where);
    if (bench.count_rx_dropped != dropped_before) begin
      bench.fail($sformatf("%s: %0d short headers dropped after the restore", where,
                           bench.count_rx_dropped - dropped_before));
    end
  endtask

  task automatic test_stalls();
    int          undo_peak;
    int          release_peak;
    int          waited;
    logic [31:0] data;
    bench.link_mode = MODE_LOOPBACK;
    bench.use_streams(11, 64, 13);
    bench.set_verdict_latency(8, 8);
    bench.tx_rate_permille = 1000;
    bench.tx_full_permille = 80;
    bench.tx_auto = 1'b1;
    wait_core(300);

    // Long rxh_ready stall
    bench.rx_stall = 1'b1;
    watch_occupancy(60, undo_peak, release_peak);
    $display("NOTE: rxh_ready stall: undo peak %0d, release peak %0d", undo_peak, release_peak);
    bench.rx_stall = 1'b0;
    wait_core(400);

    // Slow verdicts beyond the bound
    bench.set_verdict_latency(30, 60);
    bench.rx_stall_permille = 300;
    watch_occupancy(80, undo_peak, release_peak);
    $display("NOTE: slow verdicts: undo peak %0d, release peak %0d", undo_peak, release_peak);
    bench.rx_stall_permille = 0;
    bench.set_verdict_latency(8, 8);
    wait_core(300);

    // Bad verdict at full undo depth, the second time with rxh_ready low as well
    for (int round = 0; round < 2; round++) begin
      bench.verdict_hold = 1'b1;
      waited = 0;
      data = '0;
      while (data[15:8] != 8'd20 && waited < 200) begin
        ahb_read(ADDRESS_CORE_STATUS, data);
        if (data[15:8] > 8'd20 || data[23:16] > 8'd20) begin
          bench.fail($sformatf("CORE_STATUS shows undo %0d and release %0d entries, over 20", data[15:8],
                               data[23:16]));
        end
        waited++;
      end
      if (data[15:8] != 8'd20) begin
        bench.fail($sformatf("undo log holds %0d entries with verdicts held, expected 20", data[15:8]));
      end
      bench.rx_stall = round == 1;
      wait_core(100);
      ahb_read(ADDRESS_CORE_STATUS, data);
      if (data[15:8] != 8'd20 || data[23:16] > 8'd20) begin
        bench.fail($sformatf("with verdicts held CORE_STATUS shows undo %0d and release %0d", data[15:8],
                             data[23:16]));
      end
      wait_core(1);
      bench.plan_bad_oldest();
      bench.verdict_hold = 1'b0;
      ahb_read(ADDRESS_CORE_STATUS, data);
      if (data[24] !== 1'b1) begin
        bench.fail("CORE_STATUS does not show RX restoring after a bad verdict at full undo depth");
      end
      wait_core(50);
      bench.rx_stall = 1'b0;
      wait_core(400);
    end
    drain("stalls");

    // Sixteen unverified flits of one header each stop unpack
    bench.link_mode = MODE_FAREND;
    bench.far_setup(800, 8);
    drain("far-end set-up");
    bench.verdict_hold = 1'b1;
    for (int f = 0; f < 30; f++) begin
      bench.far_send(800 + f % 8, bench.short_header(800 + f % 8), 1'b1);
    end
    wait_core(200);
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (data[15:8] != 8'd16) begin
      bench.fail($sformatf("undo log holds %0d entries with 16 one-header flits unverified, expected 16",
                           data[15:8]));
    end
    bench.plan_bad_oldest();
    bench.verdict_hold = 1'b0;
    drain("sixteen flits");

    // Undo log at exactly its depth, then good verdicts, a bad one on the
    // oldest flit, a bad one on the third, and good ones with rxh_ready low
    bench.far_setup(840, 12);
    drain("far-end set-up");
    for (int variant = 0; variant < 4; variant++) begin
      fill_undo_log(variant);
    end

    // Undo log at its depth with 0 to 3 headers in flight, then a bad verdict
    for (int in_flight = 0; in_flight < 4; in_flight++) begin
      fill_undo_log_in_steps(in_flight);
    end
    bench.link_mode = MODE_LOOPBACK;
    check_counters("stalls");
  endtask

  task automatic test_verdicts();
    int serial;
    int stream;
    bench.link_mode = MODE_LOOPBACK;
    bench.use_streams(0, 40, 11);
    for (int i = 0; i < 4; i++) begin
      bench.auto_streams.push_back(1100 + 200 * i);
    end
    bench.tx_full_permille = 150;

    // Verdict latency swept across the pipeline
    for (int latency = 0; latency <= 20; latency++) begin
      bench.set_verdict_latency(latency, latency);
      bench.tx_rate_permille = 400 + 30 * latency;
      bench.tx_auto = 1'b1;
      wait_core(100);
      bench.bad_permille = 80;
      bench.bad_replay_permille = 250;
      wait_core(220);
      bench.bad_permille = 0;
      bench.bad_replay_permille = 0;
      drain($sformatf("verdict latency %0d", latency));
    end
    check_counters("latency sweep");

    // Verdicts with no flit to judge
    bench.spurious_ok = 1'b1;
    bench.spurious_pending = 2;
    wait_core(20);
    bench.spurious_ok = 1'b0;
    bench.spurious_pending = 1;
    wait_core(20);
    bench.spurious_ok = 1'b1;
    bench.spurious_with_flit = 1'b1;
    bench.spurious_pending = 1;
    bench.push_header(7, bench.short_header(7), 0);
    wait_core(30);
    bench.spurious_with_flit = 1'b0;
    drain("spurious verdicts");
    check_counters("spurious verdicts");

    // Slot reuse: F0 to F8 with one short header each, verdicts 14 cycles late
    bench.link_mode = MODE_FAREND;
    bench.far_setup(600, 9);
    bench.far_setup(620, 1);
    drain("far-end set-up");
    bench.set_verdict_latency(14, 14);
    for (int variant = 0; variant < 3; variant++) begin
      wait_core(1);
      bench.link_deliver = 1'b0;
      for (int f = 0; f < 9; f++) begin
        stream = (variant == 1) ? 620 : 600 + f;
        bench.far_send(stream, bench.short_header(stream), 1'b1);
        if ((f == 8 && variant != 2) || (f == 0 && variant == 2)) begin
          bench.plan_bad(bench.far_last_serial(), 1);
        end
      end
      bench.link_deliver = 1'b1;
      drain($sformatf("slot reuse variant %0d", variant));
    end

    // Bad verdict cancelling flits of its own cycle, replay during a restore
    bench.far_setup(630, 4);
    drain("far-end set-up");
    for (int latency = 1; latency <= 6; latency++) begin
      bench.set_verdict_latency(latency, latency);
      wait_core(1);
      bench.link_deliver = 1'b0;
      for (int f = 0; f < 8; f++) begin
        bench.far_send(630 + (f % 4), bench.short_header(630 + (f % 4)), 1'b0);
        bench.far_send(630 + ((f + 1) % 4), bench.short_header(630 + ((f + 1) % 4)), 1'b0);
        bench.far_close();
        serial = bench.far_last_serial();
        if (f == 2) begin
          bench.plan_bad(serial, (latency % 2 == 0) ? 2 : 1);
        end
        if (f == 5 && latency > 3) begin
          bench.plan_bad(serial, 1);
        end
      end
      bench.link_deliver = 1'b1;
      drain($sformatf("cancel latency %0d", latency));
    end
    check_counters("verdicts");
  endtask

  task automatic test_streams();
    int stream;
    bench.link_mode = MODE_LOOPBACK;
    bench.set_verdict_latency(5, 5);

    // Back-to-back on one stream, then streams interleaved
    bench.push_header(7, bench.full_header(7), 0);
    for (int i = 0; i < 40; i++) begin
      bench.push_header(7, bench.build_header(7, 1, 1, 36'd0), 0);
    end
    for (int i = 0; i < 40; i++) begin
      stream = (i % 2 == 0) ? 8 : 9;
      bench.push_header(stream, (i < 2) ? bench.full_header(stream) : bench.short_header(stream), 0);
    end
    for (int i = 0; i < 30; i++) begin
      stream = 10 + (i % 3);
      bench.push_header(stream, (i < 3) ? bench.full_header(stream) : bench.short_header(stream), 0);
    end
    drain("back-to-back");

    // Delta limits
    stream = 20;
    bench.push_header(stream, bench.full_header(stream), 0);
    bench.push_header(stream, bench.build_header(stream, 1, 0, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 16, 0, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 17, 0, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 1, -2048, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 1, 2047, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 1, -2049, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 1, 2048, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 0, 1, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 1, 0, 36'd0), 3);
    bench.push_header(stream, bench.build_header(stream, 16, -2048, 36'd0), 3);
    bench.push_header(stream, bench.build_header(stream, 16, 2047, 36'd0), 3);
    bench.push_header(stream, bench.build_header(stream, 17, 2048, 36'd0), 3);
    bench.push_header(stream, bench.build_header(stream, 2, 0, 36'h8_0000_0000), 0);
    bench.push_header(stream, bench.build_header(stream, 2, 0, 36'h0_0000_0001), 0);
    bench.push_header(stream, bench.build_header(stream, 2, 0, 36'd0), 0);
    drain("delta limits");

    // Streams at the context limit and without a context
    for (int round = 0; round < 3; round++) begin
      bench.push_header(0, bench.random_header(0, 300), 0);
      bench.push_header(127, bench.random_header(127, 300), 0);
      bench.push_header(128, bench.random_header(128, 300), 0);
      bench.push_header(1023, bench.random_header(1023, 300), 0);
      bench.push_header(1024, bench.short_header(1024), 0);
      bench.push_header(1024, bench.short_header(1024), 0);
      bench.push_header(2047, bench.short_header(2047), 0);
      bench.push_header(1025, bench.short_header(1025), 0);
      bench.push_header(1023, bench.short_header(1023), 0);
      bench.push_header(1023, bench.short_header(1023), 0);
    end
    drain("context limit");

    // Epoch wrap
    for (int i = 0; i < 19; i++) begin
      bench.push_header(33, bench.build_header(33, 1, 1, 36'h1), (i % 4 == 3) ? 2 : 0);
    end
    bench.push_header(33, bench.build_header(33, 1, 1, 36'd0), 0);
    bench.push_header(33, bench.build_header(33, 1, 1, 36'd0), 0);
    drain("epoch wrap");

    // Sequence and line wrap
    stream = 40;
    bench.generator_sequence[stream] = 16'hfff0;
    bench.generator_line[stream] = 44'd5;
    bench.push_header(stream, bench.build_header(stream, 0, 0, 36'hf), 0);
    bench.push_header(stream, bench.build_header(stream, 12, -7, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 16, -2048, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 16, 2047, 36'd0), 0);
    bench.generator_sequence[stream] = 16'hfffe;
    bench.generator_line[stream] = 44'hfff_ffff_fff0;
    bench.push_header(stream, bench.build_header(stream, 0, 0, 36'hf), 0);
    bench.push_header(stream, bench.build_header(stream, 3, 32, 36'd0), 0);
    bench.push_header(stream, bench.build_header(stream, 1, -40, 36'd0), 0);
    drain("wraps");

    // Lanes that end a flit's headers: kind 11, and a descriptor in lane 2
    bench.link_mode = MODE_FAREND;
    bench.far_setup(700, 3);
    drain("far-end set-up");
    bench.far_send(700, bench.short_header(700), 1'b0);
    bench.far_close_with({2'b11, 11'd701, 51'h1234_5678});
    bench.far_send(700, bench.short_header(700), 1'b0);
    bench.far_send(701, bench.short_header(701), 1'b0);
    bench.far_close_with({2'b10, 11'd702, 3'd1, 48'd0});
    bench.far_send(701, bench.short_header(701), 1'b0);
    bench.far_send(702, bench.short_header(702), 1'b0);
    bench.far_send(700, bench.short_header(700), 1'b0);
    bench.far_close_with({2'b10, 11'd702, 3'd1, 48'd0});
    drain("ending lanes");
    bench.link_mode = MODE_LOOPBACK;

    // One full header a cycle on streams without a context
    bench.use_streams(1024, 512, 2);
    bench.tx_rate_permille = 1000;
    bench.set_verdict_latency(8, 8);
    bench.tx_credit_delay = 1;
    bench.tx_auto = 1'b1;
    wait_core(400);
    measure(1500);
    $display("NOTE: full headers: %0d taken and %0d sent in %0d cycles", bench.window_tx, bench.window_rx,
             bench.window_cycles);
    if (bench.window_rx < bench.window_cycles || bench.window_tx < bench.window_cycles) begin
      bench.fail($sformatf("one full header a cycle: %0d taken and %0d sent in %0d cycles", bench.window_tx,
                           bench.window_rx, bench.window_cycles));
    end
    drain("full rate");
    check_counters("streams");
  endtask

  task automatic test_resync();
    int     streams[$];
    int     stream;
    longint dropped_before;
    bench.link_mode = MODE_FAREND;
    for (int s = 0; s < 48; s++) begin
      streams.push_back(s * 19);
    end
    streams.push_back(127);
    streams.push_back(128);
    streams.push_back(1023);
    streams.push_back(1500);
    bench.use_streams(5, 30, 7);
    bench.tx_rate_permille = 300;
    bench.tx_auto = 1'b1;
    bench.set_verdict_latency(4, 9);

    // Far end in step with us
    foreach (streams[i]) begin
      bench.far_send(streams[i], bench.full_header(streams[i]), 1'b0);
    end
    bench.far_burst(streams, 300, 50, 250);
    drain("far-end traffic");
    bench.tx_auto = 1'b1;

    // Our core reset while the far end keeps its contexts
    pulse_core_reset(10, 1'b0);
    wait_core(3);
    for (int i = 0; i < 120; i++) begin
      stream = streams[$urandom_range(streams.size() - 1)];
      bench.far_send(stream, bench.short_header(stream), $urandom_range(2) == 0);
    end
    bench.far_close();
    drain("after core reset");
    if (bench.count_rx_dropped == 0) begin
      bench.fail("no short header was dropped after the core reset");
    end
    $display("NOTE: %0d short headers dropped after the core reset", bench.count_rx_dropped);
    check_counters("dropped after reset");

    // Resync and recovery of every stream
    bench.tx_auto = 1'b1;
    dropped_before = bench.count_rx_dropped;
    wait_core(1);
    bench.resync_requests = 1;
    wait_core(3);
    foreach (streams[i]) begin
      bench.far_send(streams[i], bench.short_header(streams[i]), 1'b0);
    end
    bench.far_burst(streams, 250, 0, 300);
    drain("after resync");
    if (bench.count_rx_dropped != dropped_before) begin
      bench.fail($sformatf("%0d headers dropped after the resync", bench.count_rx_dropped - dropped_before));
    end
    check_counters("resync");

    // Resync during loopback traffic
    bench.link_mode = MODE_LOOPBACK;
    bench.use_streams(2, 50, 3);
    bench.tx_rate_permille = 1000;
    bench.tx_full_permille = 20;
    bench.tx_auto = 1'b1;
    for (int i = 0; i < 12; i++) begin
      wait_core(int'($urandom_range(200, 20)));
      bench.resync_requests = 1;
    end
    wait_core(200);
    drain("resync in traffic");
    check_counters("resync in traffic");
  endtask

  task automatic access_after_fab_reset(logic [31:0] scratch);
    int          response;
    logic [31:0] data;
    ahb_access(1'b1, ADDRESS_SCRATCH, scratch, 3'd2, 1'b1, data, response);
    if (response != RESP_OKAY) begin
      bench.fail($sformatf("SCRATCH write in the first cycle after the fab reset gave response %0d", response));
    end
    ahb_expect_value(ADDRESS_SCRATCH, scratch, '1);
    ahb_expect_value(ADDRESS_ID, ID_VALUE, '1);
  endtask

  task automatic core_reset_in_access(int cycle);
    int          response;
    logic [31:0] data;
    fork
      begin
        if (cycle % 2 == 0) begin
          ahb_access(1'b0, ADDRESS_CORE_STATUS, 32'd0, 3'd2, 1'b0, data, response);
        end else begin
          ahb_access(1'b1, ADDRESS_SNAPSHOT, 32'd1, 3'd2, 1'b0, data, response);
        end
      end
      begin
        repeat (cycle + 1) @(posedge clk_fab);
        #(real'($urandom_range(1800)) / 1000.0);
        avoid_core_edge();
        rst_core_n = 1'b0;
        #(core_period_ns * 2);
        rst_core_n = 1'b1;
      end
    join
    if (response != RESP_OKAY && response != RESP_ERROR) begin
      bench.fail($sformatf("core register access with a core reset in its cycle %0d gave response %0d", cycle,
                           response));
    end
  endtask

  task automatic fab_reset_in_access(int cycle, longint snapshot[COUNTER_COUNT]);
    int          response;
    int          counter;
    logic [31:0] data;
    longint      value;
    counter = cycle % COUNTER_COUNT;
    fork
      ahb_access(1'b0, ADDRESS_COUNTERS + 12'(8 * counter), 32'd0, 3'd2, 1'b0, data, response);
      begin
        repeat (cycle + 1) @(posedge clk_fab);
        #(0.1 + real'($urandom_range(1800)) / 1000.0);
        rst_fab_n = 1'b0;
        #4.0;
        rst_fab_n = 1'b1;
      end
    join
    if (response == RESP_HUNG) begin
      bench.fail($sformatf("core register access with a fab reset in its cycle %0d hung", cycle));
    end
    counter = (counter + 3) % COUNTER_COUNT;

    // Every other time the first access after the reset goes to a core
    // register, while the acknowledge of the withdrawn request may still be up.
    if (cycle % 2 == 1) begin
      ahb_access(1'b0, ADDRESS_COUNTERS + 12'(8 * counter), 32'd0, 3'd2, 1'b1, data, response);
      if (response != RESP_OKAY || data != 32'(snapshot[counter])) begin
        bench.fail($sformatf("counter %0d read at once after a fab reset in cycle %0d gave %h, response %0d",
                             counter, cycle, data, response));
      end
      access_after_fab_reset($urandom);
    end else begin
      access_after_fab_reset($urandom);
      read_counter(counter, value);
      if (value != snapshot[counter]) begin
        bench.fail($sformatf("counter %0d read after a fab reset in cycle %0d gave %0d, snapshot holds %0d",
                             counter, cycle, value, snapshot[counter]));
      end
    end
  endtask

  task automatic test_resets();
    int          response;
    logic [31:0] data;
    longint      snapshot[COUNTER_COUNT];
    bench.link_mode = MODE_LOOPBACK;
    bench.use_streams(1, 100, 9);
    bench.auto_streams.push_back(1030);
    bench.tx_rate_permille = 1000;
    bench.tx_full_permille = 80;
    bench.set_verdict_latency(3, 12);
    bench.bad_permille = 20;
    bench.tx_auto = 1'b1;
    wait_core(300);

    // Core reset alone in mid traffic, with accesses in the first cycle after
    for (int i = 0; i < 3; i++) begin
      wait_core(int'($urandom_range(400, 100)));
      if (i == 0) begin
        while (!(txh_valid && txh_ready && rxh_valid)) begin
          wait_core(1);
        end
      end
      pulse_core_reset(int'($urandom_range(12, 2)), i == 0);
      ahb_access(1'b0, ADDRESS_CORE_STATUS, 32'd0, 3'd2, 1'b1, data, response);
      if (response != RESP_ERROR) begin
        bench.fail($sformatf("core register read during the sweep gave response %0d, expected ERROR", response));
      end
      ahb_expect_value(ADDRESS_STATUS, 32'd0, 32'd1);
      wait_core_active();
      ahb_expect_value(ADDRESS_STATUS, 32'd1, 32'd1);
      wait_core(200);
    end

    // Fab reset alone, with an access in the first cycle after
    read_snapshots(snapshot);
    for (int i = 0; i < 3; i++) begin
      ahb_write(ADDRESS_SCRATCH, 32'h1234_5670 + 32'(i));
      fork
        ahb_access(1'b0, ADDRESS_COUNTERS, 32'd0, 3'd2, 1'b0, data, response);
        begin
          repeat (2 + i) @(posedge clk_fab);
          pulse_fab_reset(int'($urandom_range(6, 2)), i == 0);
        end
      join
      if (i == 0) begin
        ahb_access(1'b0, ADDRESS_SCRATCH, 32'd0, 3'd2, 1'b1, data, response);
        if (response != RESP_OKAY || data != 32'd0) begin
          bench.fail($sformatf("SCRATCH read in the first cycle after the fab reset gave %h, response %0d", data,
                               response));
        end
      end else begin
        access_after_fab_reset(32'hcafe_0000 + 32'(i));
      end
      ahb_expect_value(ADDRESS_COUNTERS + 12'd16, 32'(snapshot[2]), '1);
    end

    // Hst reset alone
    for (int i = 0; i < 3; i++) begin
      wait_core(int'($urandom_range(200, 50)));
      pulse_hst_reset(int'($urandom_range(8, 2)), i == 0);
      wait_core(20);
    end

    // Minimum length resets, alone and together, from random states
    for (int i = 0; i < 8; i++) begin
      bench.tx_rate_permille = int'($urandom_range(1000, 200));
      bench.rx_stall_permille = int'($urandom_range(500));
      wait_core(int'($urandom_range(300, 30)));
      case (i % 4)
        0: pulse_core_reset(2, 1'($urandom_range(1)));
        1: pulse_fab_reset(2, 1'($urandom_range(1)));
        2: pulse_hst_reset(2, 1'($urandom_range(1)));
        default: begin
          fork
            pulse_core_reset(2, 1'($urandom_range(1)));
            pulse_fab_reset(2, 1'($urandom_range(1)));
            pulse_hst_reset(2, 1'($urandom_range(1)));
          join
        end
      endcase
      if (i % 4 == 1 || i % 4 == 3) begin
        access_after_fab_reset($urandom);
      end
      wait_core_active();
    end
    bench.rx_stall_permille = 0;
    bench.tx_rate_permille = 1000;

    // Core reset in each cycle of a core register access
    for (int cycle = 0; cycle < 12; cycle++) begin
      core_reset_in_access(cycle);
      wait_core_active();
    end

    // Fab reset in each cycle of a core register access
    read_snapshots(snapshot);
    for (int cycle = 0; cycle < 12; cycle++) begin
      fab_reset_in_access(cycle, snapshot);
    end
    bench.bad_permille = 0;
    drain("resets");
    check_counters("resets");

    // Snapshots cleared by a core reset
    read_snapshots(snapshot);
    if (snapshot[0] == 0 || snapshot[5] == 0) begin
      bench.fail("counters are zero before the core reset, so the clearing of the snapshots is not shown");
    end
    pulse_core_reset(2, 1'b0);
    wait_core_active();
    bench.tx_auto = 1'b1;
    wait_core(200);
    drain("traffic after the core reset");
    for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
      read_counter(counter, snapshot[counter]);
      if (snapshot[counter] != 0) begin
        bench.fail($sformatf("counter %0d reads %0d after a core reset with no SNAPSHOT since, expected 0", counter,
                             snapshot[counter]));
      end
    end
    check_counters("after the core reset");
  endtask

  task automatic invalidate_burst(int stream, int offset, int other);
    bench.push_header(stream, bench.build_header(stream, 1, 0, 36'h3), 20);
    if (other >= 0) begin
      bench.push_header(other, bench.build_header(other, 1, 0, 36'h3), 0);
    end
    for (int i = 0; i < 40; i++) begin
      bench.push_header(stream, bench.build_header(stream, 1, 1, 36'd0), (i == 0) ? 8 : 0);
      if (other >= 0) begin
        bench.push_header(other, bench.build_header(other, 1, -1, 36'd0), 0);
      end
    end
    wait_core(20 + offset);
    invalidate(stream);
    drain($sformatf("invalidate offset %0d", offset));
  endtask

  task automatic test_invalidate();
    longint count_before;
    longint count_after;
    longint value;
    bench.link_mode = MODE_LOOPBACK;
    bench.set_verdict_latency(4, 4);

    // Registers
    ahb_expect_value(ADDRESS_ID, ID_VALUE, '1);
    ahb_expect_value(ADDRESS_CONFIG, CONFIG_VALUE, CONFIG_MASK);
    ahb_expect_value(ADDRESS_STATUS, 32'd1, 32'd1);
    ahb_write(ADDRESS_SCRATCH, 32'ha5a5_5a5a);
    ahb_expect_value(ADDRESS_SCRATCH, 32'ha5a5_5a5a, '1);
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_expect_value(ADDRESS_ID, ID_VALUE, '1);
    ahb_write(ADDRESS_CONFIG, 32'hffff_ffff);
    ahb_expect_value(ADDRESS_CONFIG, CONFIG_VALUE, CONFIG_MASK);
    ahb_write(ADDRESS_CORE_STATUS, 32'hffff_ffff);
    ahb_write(ADDRESS_COUNTERS, 32'hffff_ffff);
    ahb_expect_value(ADDRESS_INVALIDATE, 32'd0, '1);
    ahb_expect_value(ADDRESS_INVALIDATE_ALL, 32'd0, '1);
    ahb_expect_value(ADDRESS_SNAPSHOT, 32'd0, '1);
    ahb_expect_error(1'b0, 12'h010, 3'd2);
    ahb_expect_error(1'b1, 12'h0fc, 3'd2);
    ahb_expect_error(1'b0, 12'h110, 3'd2);
    ahb_expect_error(1'b1, 12'h1fc, 3'd2);
    ahb_expect_error(1'b0, 12'h250, 3'd2);
    ahb_expect_error(1'b0, 12'h254, 3'd2);
    ahb_expect_error(1'b0, 12'h300, 3'd2);
    ahb_expect_error(1'b1, 12'hffc, 3'd2);
    ahb_expect_error(1'b0, 12'h002, 3'd2);
    ahb_expect_error(1'b1, 12'h00d, 3'd2);
    ahb_expect_error(1'b0, 12'h10a, 3'd2);
    ahb_expect_error(1'b0, ADDRESS_ID, 3'd0);
    ahb_expect_error(1'b1, ADDRESS_SCRATCH, 3'd1);
    ahb_expect_error(1'b0, ADDRESS_CORE_STATUS, 3'd1);
    ahb_expect_error(1'b1, ADDRESS_SNAPSHOT, 3'd0);
    ahb_expect_error(1'b0, ADDRESS_COUNTERS, 3'd3);
    ahb_expect_value(ADDRESS_SCRATCH, 32'ha5a5_5a5a, '1);

    // Invalidation at every cycle offset against one stream
    for (int offset = 0; offset < 32; offset++) begin
      invalidate_burst(5 + (offset % 3), offset, -1);
    end

    // Another stream interleaved must stay short
    for (int offset = 0; offset < 8; offset++) begin
      invalidate_burst(40, offset * 3, 41);
    end

    // Invalidation of an idle stream and above the context count
    bench.push_header(50, bench.full_header(50), 0);
    bench.push_header(50, bench.short_header(50), 0);
    drain("idle stream set-up");
    invalidate(50);
    invalidate(1500);
    bench.push_header(50, bench.short_header(50), 0);
    bench.push_header(50, bench.short_header(50), 0);
    bench.push_header(1500, bench.short_header(1500), 0);
    drain("idle stream");

    // INVALIDATE and INVALIDATE_ALL in traffic, with snapshots
    bench.use_streams(60, 24, 17);
    bench.tx_rate_permille = 900;
    bench.tx_full_permille = 30;
    bench.tx_auto = 1'b1;
    wait_core(200);
    for (int i = 0; i < 12; i++) begin
      invalidate((i % 4 == 3) ? -1 : bench.random_stream());
      count_before = bench.count_rx_headers;
      ahb_write(ADDRESS_SNAPSHOT, 32'd1);
      count_after = bench.count_rx_headers;
      read_counter(5, value);
      if (value < count_before || value > count_after) begin
        bench.fail($sformatf("rx_headers snapshot %0d outside %0d to %0d", value, count_before, count_after));
      end
      wait_core(int'($urandom_range(60)));
    end
    drain("invalidate in traffic");
    check_counters("invalidate");

    // An IDLE transfer is ignored
    wait (ahb_requests.size() == 0 && ahb_completed == ahb_posted);
    @(posedge clk_fab);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b00;
    ahb_haddr <= ADDRESS_SCRATCH;
    ahb_hwrite <= 1'b1;
    @(posedge clk_fab);
    ahb_hsel <= 1'b0;
    ahb_hwdata <= 32'h0bad_0bad;
    @(posedge clk_fab);
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
      bench.fail("IDLE transfer was not answered with a zero-wait OKAY");
    end
    ahb_expect_value(ADDRESS_SCRATCH, 32'ha5a5_5a5a, '1);
  endtask

  // One header to every context stream, each short unless its refresh bit
  // is set. The model checks each header, and the counts give the summary.
  task automatic sweep_contexts(string where, int expected_full);
    longint full_before;
    longint short_before;
    longint full_count;
    full_before = bench.count_tx_full;
    short_before = bench.count_tx_short;
    for (int s = 0; s < CONTEXT_COUNT; s++) begin
      bench.push_header(s, bench.short_header(s), 0);
    end
    drain(where);
    full_count = bench.count_tx_full - full_before;
    if (full_count != expected_full || bench.count_tx_short - short_before != CONTEXT_COUNT - expected_full) begin
      bench.fail($sformatf("%s: %0d of %0d streams went full, expected %0d", where, full_count, CONTEXT_COUNT,
                           expected_full));
    end
  endtask

  task automatic test_refresh();
    bench.link_mode = MODE_LOOPBACK;
    bench.set_verdict_latency(4, 4);
    bench.tx_credit_delay = 1;

    // Contexts on every stream, then every refresh bit clear
    sweep_contexts("first header after the core reset", CONTEXT_COUNT);
    sweep_contexts("second header after the core reset", 0);

    // txf_resync sets every bit
    bench.resync_requests = 1;
    wait_core(4);
    sweep_contexts("after txf_resync", CONTEXT_COUNT);
    sweep_contexts("after the full sweep", 0);

    // INVALIDATE_ALL sets every bit
    invalidate(-1);
    sweep_contexts("after INVALIDATE_ALL", CONTEXT_COUNT);

    // INVALIDATE sets its own bit and no other
    invalidate(1500);
    sweep_contexts("after INVALIDATE of stream 1500", 0);
    invalidate(517);
    sweep_contexts("after INVALIDATE of stream 517", 1);
    invalidate(0);
    invalidate(1023);
    sweep_contexts("after INVALIDATE of streams 0 and 1023", 2);

    // INVALIDATE with its address phase at 16 phases of clk_core
    for (int step = 0; step < 16; step++) begin
      wait_fab_phase(core_period_ns * step / 16.0, core_period_ns * (step + 1) / 16.0);
      invalidate(100 + 61 * step, 1'b1);
      sweep_contexts($sformatf("after INVALIDATE of stream %0d at phase step %0d", 100 + 61 * step, step), 1);
    end
    check_counters("refresh");
  endtask

  task automatic test_vectors();
    string        path;
    string        line;
    int           file;
    logic [10:0]  stream;
    logic [127:0] header;
    logic [63:0]  lane;
    byte          kind;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/model_vectors.txt";
    end
    bench.link_mode = MODE_LOOPBACK;
    bench.set_verdict_latency(5, 5);
    file = $fopen(path, "r");
    if (file == 0) begin
      bench.fail($sformatf("cannot open %s", path));
      return;
    end
    wait_core(1);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %c %h", stream, header, kind, lane) != 4 || !bench.add_vector(stream, header, kind, lane)) begin
        bench.fail($sformatf("cannot read vector line: %s", line));
      end
    end
    $fclose(file);
    drain("vectors");
    if (bench.vector_stream.size() == 0 || bench.vectors_checked != bench.vector_stream.size()) begin
      bench.fail($sformatf("%0d of %0d vectors checked", bench.vectors_checked, bench.vector_stream.size()));
    end
    $display("NOTE: %0d vectors checked from %s", bench.vectors_checked, path);
    check_counters("vectors");
  endtask

  // RESET RELEASE
  // A minimum-length reset here is held low for exactly two periods of its
  // own clock and rises 150 ps after edge R of that clock, so R+1 is the
  // first edge that sees it high.
  localparam real RELEASE_DELAY_NS = 0.15;

  // A reset low at one edge falls 150 ps after edge E0 and rises this part
  // of a period after E1, so that E1 alone sees it low. Its domain must still
  // clear at E2 and take its inputs from E3 on.
  localparam real ONE_EDGE_RISE = 0.5;

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "no response (aborted)";
      default: return "no response (hung)";
    endcase
  endfunction

  // The link-layer pulses are planned before edge R, because the bench
  // drives each input one edge ahead.
  task automatic minimum_core_reset(int credit_first, int credit_count, bit spurious_verdict,
                                    output longint release_edge);
    wait_core(1);
    release_edge = bench.core_edge + 3;
    for (int i = 0; i < credit_count; i++) begin
      bench.credit_edges[release_edge + longint'(credit_first + i)] = 1'b1;
    end
    if (spurious_verdict) begin
      bench.spurious_edges[release_edge + 1] = 1'b1;
    end
    @(posedge clk_core);
    #(RELEASE_DELAY_NS);
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #(RELEASE_DELAY_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic minimum_fab_reset();
    @(posedge clk_fab);
    #(RELEASE_DELAY_NS);
    rst_fab_n = 1'b0;
    repeat (2) @(posedge clk_fab);
    #(RELEASE_DELAY_NS);
    rst_fab_n = 1'b1;
  endtask

  task automatic minimum_hst_reset();
    @(posedge clk_hst);
    #(RELEASE_DELAY_NS);
    rst_hst_n = 1'b0;
    repeat (2) @(posedge clk_hst);
    #(RELEASE_DELAY_NS);
    rst_hst_n = 1'b1;
  endtask

  // Call just after the fab reset rises. The address phase is driven 150 ps
  // after edge R+offset-1 and must be taken at edge R+offset.
  task automatic access_after_release(int offset, bit write, logic [11:0] address, logic [31:0] write_data,
                                      output logic [31:0] read_data, output int response);
    repeat (offset - 1) @(posedge clk_fab);
    if (offset > 1) begin
      #(RELEASE_DELAY_NS);
    end
    fork
      ahb_access(write, address, write_data, 3'd2, 1'b1, read_data, response);
      begin
        @(posedge clk_fab);
        if (ahb_hsel !== 1'b1 || ahb_htrans !== 2'b10 || ahb_hready !== 1'b1) begin
          bench.fail($sformatf("address phase at %h not taken at fab edge R+%0d (hsel %b, htrans %b, hready %b)",
                               address, offset, ahb_hsel, ahb_htrans, ahb_hready));
        end
      end
    join
  endtask

  function automatic void check_release_read(string name, int offset, logic [31:0] data, int response,
                                             logic [31:0] expected, logic [31:0] mask);
    if (response != RESP_OKAY || (data & mask) !== (expected & mask)) begin
      bench.fail($sformatf("%s read with its address phase at fab edge R+%0d gave %h with %s, expected %h with OKAY",
                           name, offset, data & mask, response_name(response), expected & mask));
    end
  endfunction

  // Waits for the header to be taken, then up to limit cycles for its flit.
  task automatic offer_header(int stream, int limit, output longint accept_edge, output bit presented);
    longint headers_before;
    longint flits_before;
    int     waited;
    headers_before = bench.count_tx_headers;
    flits_before = bench.count_tx_flits;
    bench.push_header(stream, bench.full_header(stream), 0);
    waited = 0;
    while (bench.count_tx_headers == headers_before && waited < 100) begin
      wait_core(1);
      waited++;
    end
    if (bench.count_tx_headers == headers_before) begin
      bench.fail($sformatf("header on stream %0d not taken on txh_ in 100 cycles", stream));
    end
    accept_edge = bench.core_edge;
    while (bench.count_tx_flits == flits_before && bench.core_edge <= accept_edge + longint'(limit)) begin
      wait_core(1);
    end
    presented = bench.count_tx_flits != flits_before;
  endtask

  // Core: eight receive credits returned from R+first on
  task automatic release_core_credits();
    longint      release_edge;
    logic [31:0] data;
    for (int first = 1; first <= 4; first++) begin
      minimum_core_reset(first, 8, 1'b0, release_edge);
      wait_core_active();
      ahb_read(ADDRESS_CORE_STATUS, data);
      if (data[7:0] != 8'd8) begin
        bench.fail($sformatf("txf_credit at core edges R+%0d to R+%0d left %0d TX credits in CORE_STATUS, expected 8",
                             first, first + 7, data[7:0]));
      end
    end
  endtask

  // Core: a link layer with a single receive credit returns it at R+1
  task automatic release_core_one_credit();
    longint release_edge;
    longint accept_edge;
    bit     presented;
    int     waited;
    minimum_core_reset(1, 1, 1'b0, release_edge);
    wait_core_active();

    // First header spends the credit
    bench.link_deliver = 1'b0;
    offer_header(700, LATENCY_LIMIT, accept_edge, presented);
    if (!presented) begin
      bench.fail($sformatf("no flit within %0d cycles of the header taken at core edge R+%0d, one credit given at R+1",
                           LATENCY_LIMIT, accept_edge - release_edge));
      bench.link_deliver = 1'b1;
      return;
    end

    // Nothing more until the link layer returns it
    offer_header(701, 40, accept_edge, presented);
    if (presented) begin
      bench.fail("a second flit went out on txf_ while the link layer's one credit was spent");
    end
    bench.link_deliver = 1'b1;
    waited = 0;
    while (bench.count_tx_flits < 2 && waited < 40) begin
      wait_core(1);
      waited++;
    end
    if (bench.count_tx_flits < 2) begin
      bench.fail("the second flit did not follow the credit returned for the first");
    end
    drain("one credit after a core reset");
  endtask

  // Core: a verdict at R+1 with an empty RX flit buffer
  task automatic release_core_verdict();
    longint values[COUNTER_COUNT];
    longint earlier;
    longint release_edge;

    // Some verdicts with no flit first, so that a count kept across the reset
    // would show
    bench.spurious_ok = 1'b1;
    bench.spurious_pending = 3;
    wait_core(20);
    read_snapshots(values);
    earlier = values[9];

    minimum_core_reset(1, 8, 1'b1, release_edge);
    wait_core_active();
    read_snapshots(values);
    if (values[9] != 1) begin
      bench.fail($sformatf("rx_verdict_errors is %0d after a verdict with no flit at core edge R+1, not 1 (was %0d)",
                           values[9], earlier));
    end
  endtask

  // Fab: accesses whose address phase comes right after the release
  task automatic release_fab();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] counter_low;
    int          response;

    // SCRATCH write and read, ID read
    for (int offset = 1; offset <= 3; offset++) begin
      scratch = $urandom;
      minimum_fab_reset();
      access_after_release(offset, 1'b1, ADDRESS_SCRATCH, scratch, data, response);
      if (response != RESP_OKAY) begin
        bench.fail($sformatf("SCRATCH write with its address phase at fab edge R+%0d gave %s, expected OKAY", offset,
                             response_name(response)));
      end
      ahb_access(1'b0, ADDRESS_SCRATCH, 32'd0, 3'd2, 1'b0, data, response);
      if (response != RESP_OKAY || data !== scratch) begin
        bench.fail($sformatf("SCRATCH reads %h with %s after a write of %h with its address phase at fab edge R+%0d",
                             data, response_name(response), scratch, offset));
      end

      minimum_fab_reset();
      access_after_release(offset, 1'b0, ADDRESS_ID, 32'd0, data, response);
      check_release_read("ID", offset, data, response, ID_VALUE, '1);
    end

    // CONFIG
    minimum_fab_reset();
    access_after_release(1, 1'b0, ADDRESS_CONFIG, 32'd0, data, response);
    check_release_read("CONFIG", 1, data, response, CONFIG_VALUE, CONFIG_MASK);

    // Counter 0 LO against a read well after the reset
    ahb_write(ADDRESS_SNAPSHOT, 32'd1);
    minimum_fab_reset();
    access_after_release(1, 1'b0, ADDRESS_COUNTERS, 32'd0, counter_low, response);
    repeat (40) @(posedge clk_fab);
    ahb_read(ADDRESS_COUNTERS, data);
    if (data !== 32'(bench.count_tx_headers)) begin
      bench.fail($sformatf("counter 0 LO reads %h well after the fab reset, expected %h", data,
                           32'(bench.count_tx_headers)));
    end
    check_release_read("counter 0 LO", 1, counter_low, response, data, '1);

    // Core register with the core held in reset
    @(posedge clk_core);
    #(RELEASE_DELAY_NS);
    rst_core_n = 1'b0;
    wait_core(4);
    minimum_fab_reset();
    access_after_release(1, 1'b0, ADDRESS_CORE_STATUS, 32'd0, data, response);
    if (response != RESP_ERROR) begin
      bench.fail($sformatf("CORE_STATUS read at fab edge R+1 with the core in reset gave %s, expected ERROR",
                           response_name(response)));
    end
    wait_core(2);
    @(posedge clk_core);
    #(RELEASE_DELAY_NS);
    rst_core_n = 1'b1;
    wait_core_active();
  endtask

  // taken[0] is the word taken at the edge named by first_edge.
  function automatic string describe_dma(logic [575:0] word, logic [575:0] taken[$], string edge_name,
                                         int first_edge);
    if (word === '0) begin
      return "zero";
    end
    foreach (taken[j]) begin
      if (word === taken[j]) begin
        return $sformatf("the word taken at edge %s%0d", edge_name, j + first_edge);
      end
    end
    return "a word not taken since the reset";
  endfunction

  // Hst: dma_out after edge k+1 holds the word taken at edge k, from k = R+1
  task automatic release_hst(int edges);
    logic [575:0] taken[$];
    minimum_hst_reset();
    for (int k = 1; k <= edges + 1; k++) begin
      @(posedge clk_hst);
      taken.push_back(dma_in);
      if (k > 1 && taken[k - 1] === taken[k - 2]) begin
        bench.fail("dma_in held one word for two clk_hst edges, so the check cannot tell them apart");
      end
      if (k > 1) begin
        @(negedge clk_hst);
        if (dma_out !== taken[k - 2]) begin
          bench.fail($sformatf("after clk_hst edge R+%0d dma_out holds %s, expected the word taken at edge R+%0d", k,
                               describe_dma(dma_out, taken, "R+", 1), k - 1));
        end
      end
    end
  endtask

  // RESETS LOW AT ONE EDGE
  // Link-layer pulses are planned as for a minimum-length reset, here from
  // edge E1 on. first_edge returns E1.
  task automatic one_edge_core_reset(int credit_first, int credit_count, output longint first_edge);
    wait_core(1);
    first_edge = bench.core_edge + 2;
    for (int i = 0; i < credit_count; i++) begin
      bench.credit_edges[first_edge + longint'(credit_first + i)] = 1'b1;
    end
    @(posedge clk_core);
    #(RELEASE_DELAY_NS);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(core_period_ns * ONE_EDGE_RISE);
    rst_core_n = 1'b1;
  endtask

  task automatic one_edge_fab_reset();
    @(posedge clk_fab);
    #(RELEASE_DELAY_NS);
    rst_fab_n = 1'b0;
    @(posedge clk_fab);
    #(2.0 * ONE_EDGE_RISE);
    rst_fab_n = 1'b1;
  endtask

  // Core: credits, counters and contexts of both directions cleared
  task automatic one_edge_core();
    localparam int RX_FIRST = 900;
    localparam int TX_FIRST = 500;
    localparam int STREAMS = 8;
    longint      values[COUNTER_COUNT];
    longint      first_edge;
    logic [31:0] data;
    int          credit_start;
    int          response;

    // Contexts on both sides, counts and TX credits
    bench.link_mode = MODE_FAREND;
    bench.far_setup(RX_FIRST, STREAMS);
    drain("RX contexts before a core reset low at one edge");
    bench.link_mode = MODE_LOOPBACK;
    for (int s = TX_FIRST; s < TX_FIRST + STREAMS; s++) begin
      bench.push_header(s, bench.full_header(s), 0);
      bench.push_header(s, bench.short_header(s), 0);
    end
    drain("TX contexts before a core reset low at one edge");
    read_snapshots(values);
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (values[0] == 0 || values[4] == 0 || data[7:0] == 8'd0) begin
      bench.fail("counters or TX credits are zero before the core reset at one edge, so their clearing is not shown");
    end

    // Reset, with the link layer returning no credits
    credit_start = bench.tx_credit_start;
    bench.tx_credit_start = -1;
    one_edge_core_reset(0, 0, first_edge);

    // Sweep runs again
    wait_core(20);
    ahb_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b0) begin
      bench.fail("STATUS bit 0 reads 1 twenty core cycles after rst_core_n low at E1 only, expected 0 (sweep)");
    end
    ahb_access(1'b0, ADDRESS_CORE_STATUS, 32'd0, 3'd2, 1'b0, data, response);
    if (response != RESP_ERROR) begin
      bench.fail($sformatf("CORE_STATUS read in the sweep after rst_core_n low at E1 only gave %s, expected ERROR",
                           response_name(response)));
    end
    wait_core_active();
    ahb_expect_value(ADDRESS_STATUS, 32'd1, 32'd1);

    // Nothing kept
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (data[7:0] != 8'd0) begin
      bench.fail($sformatf("CORE_STATUS shows %0d TX credits after rst_core_n low at E1 only, none returned, not 0",
                           data[7:0]));
    end
    read_snapshots(values);
    for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
      if (values[counter] != 0) begin
        bench.fail($sformatf("counter %0d snapshot is %0d after rst_core_n low at E1 only, expected 0", counter,
                             values[counter]));
      end
    end

    // Credits returned late
    for (int i = 0; i < 8; i++) begin
      bench.credit_edges[bench.core_edge + 2 + longint'(i)] = 1'b1;
    end
    wait_core(20);
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (data[7:0] != 8'd8) begin
      bench.fail($sformatf("CORE_STATUS shows %0d TX credits after eight returned since the core reset, expected 8",
                           data[7:0]));
    end

    // Short headers from the far end find no context
    bench.link_mode = MODE_FAREND;
    for (int s = RX_FIRST; s < RX_FIRST + STREAMS; s++) begin
      bench.far_send(s, bench.short_header(s), 1'b1);
    end
    drain("RX after a core reset low at one edge");
    check_counters("RX after a core reset low at one edge");

    // Every TX stream full first
    bench.link_mode = MODE_LOOPBACK;
    for (int round = 0; round < 3; round++) begin
      for (int s = TX_FIRST; s < TX_FIRST + STREAMS; s++) begin
        bench.push_header(s, bench.short_header(s), 0);
      end
    end
    drain("TX after a core reset low at one edge");
    check_counters("TX after a core reset low at one edge");

    // Credits from E3 on count
    one_edge_core_reset(2, 8, first_edge);
    wait_core_active();
    ahb_read(ADDRESS_CORE_STATUS, data);
    if (data[7:0] != 8'd8) begin
      bench.fail($sformatf("txf_credit at core edges E3 to E10, rst_core_n low at E1 only: %0d TX credits, not 8",
                           data[7:0]));
    end
    bench.tx_credit_start = credit_start;
  endtask

  // Fab: SCRATCH cleared, and the first access at E3
  task automatic one_edge_fab();
    logic [31:0] data;
    logic [31:0] scratch;
    int          response;

    // Read at E3
    scratch = $urandom | 32'd1;
    ahb_write(ADDRESS_SCRATCH, scratch);
    ahb_expect_value(ADDRESS_SCRATCH, scratch, '1);
    one_edge_fab_reset();
    access_after_release(2, 1'b0, ADDRESS_SCRATCH, 32'd0, data, response);
    if (response != RESP_OKAY || data !== 32'd0) begin
      bench.fail($sformatf("SCRATCH of %h reads %h with %s at fab edge E3, rst_fab_n low at E1 only, not 0",
                           scratch, data, response_name(response)));
    end

    // Write at E3
    scratch = $urandom | 32'd1;
    one_edge_fab_reset();
    access_after_release(2, 1'b1, ADDRESS_SCRATCH, scratch, data, response);
    ahb_access(1'b0, ADDRESS_SCRATCH, 32'd0, 3'd2, 1'b0, data, response);
    if (response != RESP_OKAY || data !== scratch) begin
      bench.fail($sformatf("SCRATCH reads %h with %s after a write of %h at fab edge E3, rst_fab_n low at E1 only",
                           data, response_name(response), scratch));
    end
  endtask

  // Hst: dma_out zero after E2 and E3, then after edge k+1 the word taken at k
  task automatic one_edge_hst(int edges);
    logic [575:0] taken[$];
    logic [575:0] expected;
    @(posedge clk_hst);
    #(RELEASE_DELAY_NS);
    rst_hst_n = 1'b0;
    @(posedge clk_hst);
    taken.push_back(dma_in);
    #(1.0 * ONE_EDGE_RISE);
    rst_hst_n = 1'b1;

    for (int k = 2; k <= edges; k++) begin
      @(posedge clk_hst);
      taken.push_back(dma_in);
      @(negedge clk_hst);
      expected = (k <= 3) ? '0 : taken[k - 2];
      if (dma_out !== expected) begin
        bench.fail($sformatf("after clk_hst edge E%0d dma_out holds %s, expected %s (rst_hst_n low at E1 only)", k,
                             describe_dma(dma_out, taken, "E", 1),
                             (k <= 3) ? "zero" : $sformatf("the word taken at edge E%0d", k - 1)));
      end
    end
  endtask

  task automatic test_reset_release();
    int credit_start;
    bench.link_mode = MODE_LOOPBACK;
    bench.set_verdict_latency(4, 4);

    // Core domain
    // The link model's own sixteen credits are held back, so that the planned
    // pulses are the only credits returned.
    credit_start = bench.tx_credit_start;
    bench.tx_credit_start = -1;
    release_core_credits();
    release_core_one_credit();
    release_core_verdict();
    bench.tx_credit_start = credit_start;

    // Headers for counter 0
    for (int i = 0; i < 6; i++) begin
      bench.push_header(40 * i, bench.full_header(40 * i), 0);
    end
    drain("headers for counter 0");

    // Fab domain
    release_fab();

    // Hst domain
    repeat (2) begin
      release_hst(12);
      repeat ($urandom_range(20, 5)) @(posedge clk_hst);
    end

    // Resets low at one edge
    repeat (2) begin
      one_edge_hst(12);
      repeat ($urandom_range(20, 5)) @(posedge clk_hst);
    end
    one_edge_fab();
    one_edge_core();

    drain("reset release");
    check_counters("reset release");
  endtask

  // RUN
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", bench.core_edge);
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", bench.errors, test_name);
    end
    $finish;
  endfunction

  initial begin
    real watchdog_us;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 400.0;
    end
    #(watchdog_us * 1000.0);
    bench.fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bus_noise_state ^= 32'(seed);
    bench = new();
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stalls": test_stalls();
      "verdicts": test_verdicts();
      "streams": test_streams();
      "resync": test_resync();
      "resets": test_resets();
      "invalidate": test_invalidate();
      "refresh": test_refresh();
      "vectors": test_vectors();
      "reset_release": test_reset_release();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
