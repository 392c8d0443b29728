module xec_cluster_tb;

  localparam int LANES = xec_pkg::LANES;
  localparam int RECORDS_MAX = 1 << 18;
  localparam int ROWS_MAX = 4096;

  // record kinds, as written by model/gen_cases.py
  localparam logic [7:0] HEADER = 8'h01;
  localparam logic [7:0] PROG = 8'h02;
  localparam logic [7:0] ROWS = 8'h10;
  localparam logic [7:0] MEMREQ = 8'h11;
  localparam logic [7:0] MEMWX = 8'h12;
  localparam logic [7:0] WINDOW = 8'h14;
  localparam logic [7:0] RSTCORE = 8'h18;
  localparam logic [7:0] RESEXP = 8'h1C;
  localparam logic [7:0] RESCARE = 8'h1D;
  localparam logic [7:0] ENDRUN = 8'h1F;
  localparam logic [7:0] RING = 8'h20;
  localparam logic [7:0] RINGBITS = 8'h21;
  localparam logic [7:0] RSTRING = 8'h28;
  localparam logic [7:0] RINGEXP = 8'h2C;
  localparam logic [7:0] RINGEXPB = 8'h2D;
  localparam logic [7:0] LEVELS = 8'h30;
  localparam logic [7:0] CORESTEP = 8'h31;
  localparam logic [7:0] RINGSTEP = 8'h32;
  localparam logic [7:0] SCANSTEP = 8'h33;
  localparam logic [7:0] STEPRES = 8'h34;
  localparam logic [7:0] STEPRING = 8'h35;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [LANES-1:0] op_valid [8];
  logic [32*LANES-1:0] op_word [8];
  logic mem_req_valid = 1'b0;
  logic mem_req_write = 1'b0;
  logic mem_req_unknown = 1'b0;
  logic [1:0] mem_req_bank = '0;
  logic [7:0] mem_req_addr = '0;
  logic [7:0] mem_req_wmask = '0;
  logic [1:0] mem_req_quarter = '0;
  logic [2:0] mem_req_tile = '0;
  logic [3:0] mem_req_lane = '0;
  logic mem_req_half = 1'b0;
  logic [63:0] mem_req_wx = '0;
  logic [15:0] mem_rd_value = '0;
  logic [63:0] res_out;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  xec_cluster dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .op_t0_valid(op_valid[0]),
    .op_t0_word(op_word[0]),
    .op_t1_valid(op_valid[1]),
    .op_t1_word(op_word[1]),
    .op_t2_valid(op_valid[2]),
    .op_t2_word(op_word[2]),
    .op_t3_valid(op_valid[3]),
    .op_t3_word(op_word[3]),
    .op_t4_valid(op_valid[4]),
    .op_t4_word(op_word[4]),
    .op_t5_valid(op_valid[5]),
    .op_t5_word(op_word[5]),
    .op_t6_valid(op_valid[6]),
    .op_t6_word(op_word[6]),
    .op_t7_valid(op_valid[7]),
    .op_t7_word(op_word[7]),
    .mem_req_valid(mem_req_valid),
    .mem_req_write(mem_req_write),
    .mem_req_unknown(mem_req_unknown),
    .mem_req_bank(mem_req_bank),
    .mem_req_addr(mem_req_addr),
    .mem_req_wmask(mem_req_wmask),
    .mem_req_quarter(mem_req_quarter),
    .mem_req_tile(mem_req_tile),
    .mem_req_lane(mem_req_lane),
    .mem_req_half(mem_req_half),
    .mem_req_wx(mem_req_wx),
    .mem_rd_value(mem_rd_value),
    .res_out(res_out),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [127:0] records [RECORDS_MAX];
  logic [32:0] prog [ROWS_MAX][8][LANES];

  string test_name;
  string case_path;
  real period_ps;
  real scale;
  int lanes;
  int end_cycle;
  int prog_count;
  int core_count;
  int ring_count;
  bit failed = 1'b0;
  int mismatches_left = 1;

  function automatic logic [31:0] rec_cycle(int index);
    return records[index][127:96];
  endfunction

  function automatic logic [7:0] rec_kind(int index);
    return records[index][95:88];
  endfunction

  function automatic logic [23:0] rec_aux(int index);
    return records[index][87:64];
  endfunction

  function automatic logic [63:0] rec_payload(int index);
    return records[index][63:0];
  endfunction

  function automatic longint to_ps(real model_ps);
    return longint'(model_ps * scale + 0.5);
  endfunction

  task automatic fail(string message);
    failed = 1'b1;
    mismatches_left--;
    if (mismatches_left > 0) begin
      $display("%s", message);
    end else begin
      $error("%s", message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(string message);
    $error("%s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // case file
  task automatic load_case();
    int handle;
    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test=NAME given");
    end
    // more than one mismatch is reported only for diagnosis
    if (!$value$plusargs("mismatches=%d", mismatches_left)) begin
      mismatches_left = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ps)) begin
      period_ps = 1.176;
    end
    period_ps = period_ps * 1000.0;
    scale = period_ps / 1176.0;
    case_path = {"tests/cases/", test_name, ".hex"};
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      fatal({"case file not found: ", case_path});
    end
    $fclose(handle);
    $readmemh(case_path, records);
    if (rec_kind(0) != HEADER) begin
      fatal({"case file has no header: ", case_path});
    end
    end_cycle = int'(rec_cycle(0));
    lanes = int'(rec_aux(0) >> 16);
    prog_count = int'(rec_payload(0)[62:42]);
    core_count = int'(rec_payload(0)[41:21]);
    ring_count = int'(rec_payload(0)[20:0]);
    if (1 + prog_count + core_count + ring_count > RECORDS_MAX) begin
      fatal("case file larger than the record buffer");
    end
    if (lanes != $bits(op_valid[0]) || lanes > LANES) begin
      fatal($sformatf("case written for %0d lanes, dut has %0d", lanes, $bits(op_valid[0])));
    end

    for (int row = 0; row < ROWS_MAX; row++) begin
      for (int tile = 0; tile < 8; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          prog[row][tile][lane] = '0;
        end
      end
    end
    for (int index = 1; index <= prog_count; index++) begin
      if (rec_kind(index) != PROG || rec_cycle(index) >= ROWS_MAX) begin
        fatal($sformatf("bad program record %0d", index));
      end
      prog[rec_cycle(index)][rec_aux(index)[6:4]][rec_aux(index)[3:0]] = rec_payload(index)[32:0];
    end
    $display("case %s: %0d core cycles, %0d lanes, clk_core %0.1f ps", test_name, end_cycle, lanes, period_ps);
  endtask

  // core clock, operations, memory, core reset, res_out
  longint window_ops = 0;
  longint window_cycles = 0;
  int window_first = -1;
  int window_last = -1;

  task automatic core_process();
    longint now = 0;
    int cursor = 1 + prog_count;
    int core_end = 1 + prog_count + core_count;
    int row_mode = 0;
    int row_base = 0;
    int row_start = 0;
    bit window_on = 1'b0;
    logic [63:0] expected = '0;
    logic [63:0] care = '0;
    for (int cycle = 0; cycle <= end_cycle; cycle++) begin
      bit reset_change = 1'b0;
      logic reset_level = 1'b1;
      bit request_change = 1'b0;
      logic [63:0] request_payload = '0;
      bit wx_change = 1'b0;
      logic [63:0] wx_payload = '0;
      bit last = 1'b0;
      int row;
      longint target;

      target = to_ps(1176.0 * cycle);
      #((target - now) * 1ps);
      now = target;
      if (cycle > 0) begin
        clk_core = 1'b1;
      end

      while (cursor < core_end && int'(rec_cycle(cursor)) == cycle) begin
        case (rec_kind(cursor))
          ROWS: begin
            row_mode = int'(rec_payload(cursor)[32]);
            row_base = int'(rec_payload(cursor)[31:0]);
            row_start = cycle;
          end
          MEMREQ: begin
            request_change = 1'b1;
            request_payload = rec_payload(cursor);
          end
          MEMWX: begin
            wx_change = 1'b1;
            wx_payload = rec_payload(cursor);
          end
          WINDOW: begin
            window_on = rec_aux(cursor)[0];
            if (window_on) begin
              window_first = cycle + 1;
            end else begin
              window_last = cycle;
            end
          end
          RSTCORE: begin
            reset_change = 1'b1;
            reset_level = rec_payload(cursor)[0];
          end
          RESEXP: expected = rec_payload(cursor);
          RESCARE: care = rec_payload(cursor);
          ENDRUN: last = 1'b1;
          default: fatal($sformatf("unknown core record kind %0h at %0d", rec_kind(cursor), cursor));
        endcase
        cursor++;
      end

      // inputs for the next edge
      target = to_ps(1176.0 * cycle + 294.0);
      #((target - now) * 1ps);
      now = target;
      // a request goes out with the operations, away from the edge
      if (request_change) begin
        mem_req_valid = request_payload[0];
        mem_req_write = request_payload[1];
        mem_req_unknown = request_payload[2];
        mem_req_bank = request_payload[4:3];
        mem_req_addr = request_payload[12:5];
        mem_req_wmask = request_payload[20:13];
        mem_req_quarter = request_payload[22:21];
        mem_req_tile = request_payload[25:23];
        mem_req_lane = request_payload[29:26];
        mem_req_half = request_payload[30];
        mem_rd_value = request_payload[47:32];
      end
      if (wx_change) begin
        mem_req_wx = wx_payload;
      end
      row = row_mode == 1 ? row_base + cycle - row_start : row_base;
      if (row >= ROWS_MAX) begin
        fatal($sformatf("row %0d out of range at cycle %0d", row, cycle));
      end
      for (int tile = 0; tile < 8; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          op_valid[tile][lane] = prog[row][tile][lane][32];
          op_word[tile][32*lane +: 32] = prog[row][tile][lane][31:0];
          if (window_on && lane < lanes) begin
            window_ops += longint'(prog[row][tile][lane][32]);
          end
        end
      end
      if (window_on) begin
        window_cycles++;
      end

      target = to_ps(1176.0 * cycle + 588.0);
      #((target - now) * 1ps);
      now = target;
      clk_core = 1'b0;

      target = to_ps(1176.0 * cycle + 882.0);
      #((target - now) * 1ps);
      now = target;
      if (reset_change) begin
        rst_core_n = reset_level;
      end

      target = to_ps(1176.0 * cycle + 1029.0);
      #((target - now) * 1ps);
      now = target;
      if (((res_out ^ expected) & care) !== '0) begin
        for (int net = 0; net < 32; net++) begin
          if (((res_out[2*net +: 2] ^ expected[2*net +: 2]) & care[2*net +: 2]) !== '0) begin
            fail($sformatf("res_out mismatch after clk_core edge %0d: net %0d (tile %0d slot %0d) expected %b, seen %b; expected %h, seen %h",
                           cycle, net, net / 4, net % 4, expected[2*net +: 2], res_out[2*net +: 2], expected, res_out));
            break;
          end
        end
      end

      if (last) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", end_cycle);
    $display("FIGURE lanes %0d", $bits(op_valid[0]));
    if (window_cycles > 0) begin
      $display("FIGURE ops_per_cycle %0.3f", real'(window_ops) / real'(window_cycles));
      $display("FIGURE sustained_start_ns %0.3f", period_ps * window_first / 1000.0);
      $display("FIGURE sustained_end_ns %0.3f", period_ps * (window_last + 1) / 1000.0);
    end
    if (failed) begin
      $error("mismatches reported above");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ring clock, ring master, ring reset, ring_out
  task automatic ring_process();
    longint now = 0;
    int cursor = 1 + prog_count + core_count;
    int ring_end = 1 + prog_count + core_count + ring_count;
    logic [2:0] hold = '0;
    logic [63:0] in_bits = '0;
    int in_left = 0;
    logic [63:0] out_bits = '0;
    int out_left = 0;
    logic out_care = 1'b0;
    logic out_value = 1'b0;
    logic update_before = 1'b0;
    for (int cycle = 0; ; cycle++) begin
      bit reset_change = 1'b0;
      logic reset_level = 1'b1;
      bit request_change = 1'b0;
      logic [63:0] request_payload = '0;
      bit wx_change = 1'b0;
      logic [63:0] wx_payload = '0;
      real reset_offset = 0.0;
      real edge_time = 300.0 + 10000.0 * cycle;
      longint target;

      target = to_ps(edge_time);
      #((target - now) * 1ps);
      now = target;
      clk_ring = 1'b1;

      // the master must not shift at an edge that samples ring_update high, nor at the next one
      if (ring_shift && (ring_update || update_before)) begin
        fail($sformatf("ring master rule broken at clk_ring edge %0d: ring_shift high with ring_update %b, before %b",
                       cycle, ring_update, update_before));
      end
      update_before = ring_update;

      while (cursor < ring_end && int'(rec_cycle(cursor)) == cycle) begin
        case (rec_kind(cursor))
          RING: hold = rec_payload(cursor)[2:0];
          RINGBITS: begin
            in_bits = rec_payload(cursor);
            in_left = int'(rec_aux(cursor));
            hold = '0;
          end
          RSTRING: begin
            reset_change = 1'b1;
            reset_level = rec_payload(cursor)[0];
            reset_offset = real'(rec_aux(cursor));
          end
          RINGEXP: begin
            out_care = rec_payload(cursor)[1];
            out_value = rec_payload(cursor)[0];
            out_left = 0;
          end
          RINGEXPB: begin
            out_bits = rec_payload(cursor);
            out_left = int'(rec_aux(cursor));
          end
          default: fatal($sformatf("unknown ring record kind %0h at %0d", rec_kind(cursor), cursor));
        endcase
        cursor++;
      end

      if (reset_change && reset_offset < 2500.0) begin
        target = to_ps(edge_time + reset_offset);
        #((target - now) * 1ps);
        now = target;
        rst_ring_n = reset_level;
        reset_change = 1'b0;
      end

      // inputs for the next edge
      target = to_ps(edge_time + 2500.0);
      #((target - now) * 1ps);
      now = target;
      if (in_left > 0) begin
        ring_in = in_bits[0];
        ring_shift = 1'b1;
        ring_update = 1'b0;
        in_bits = in_bits >> 1;
        in_left--;
      end else begin
        {ring_update, ring_shift, ring_in} = hold;
      end

      if (reset_change && reset_offset < 5000.0) begin
        target = to_ps(edge_time + reset_offset);
        #((target - now) * 1ps);
        now = target;
        rst_ring_n = reset_level;
        reset_change = 1'b0;
      end

      target = to_ps(edge_time + 5000.0);
      #((target - now) * 1ps);
      now = target;
      clk_ring = 1'b0;

      if (reset_change && reset_offset < 9000.0) begin
        target = to_ps(edge_time + reset_offset);
        #((target - now) * 1ps);
        now = target;
        rst_ring_n = reset_level;
        reset_change = 1'b0;
      end

      target = to_ps(edge_time + 9000.0);
      #((target - now) * 1ps);
      now = target;
      if (out_left > 0) begin
        out_care = 1'b1;
        out_value = out_bits[0];
        out_bits = out_bits >> 1;
        out_left--;
      end
      if (out_care && ring_out !== out_value) begin
        fail($sformatf("ring_out mismatch after clk_ring edge %0d: expected %b, seen %b", cycle, out_value, ring_out));
      end

      if (reset_change) begin
        target = to_ps(edge_time + reset_offset);
        #((target - now) * 1ps);
        now = target;
        rst_ring_n = reset_level;
      end
    end
  endtask

  // stepped cases: one clock pulse a record, every other clock parked low, outputs checked after each
  function automatic bit stepped_case();
    logic [7:0] kind = rec_kind(1 + prog_count);
    return core_count > 0 && kind >= LEVELS && kind <= STEPRING;
  endfunction

  task automatic drive_rows(logic [15:0] rows);
    for (int tile = 0; tile < 8; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        op_valid[tile][lane] = prog[rows[2*tile +: 2]][tile][lane][32];
        op_word[tile][32*lane +: 32] = prog[rows[2*tile +: 2]][tile][lane][31:0];
      end
    end
  endtask

  function automatic string step_label(int step, logic [7:0] kind, logic [23:0] aux);
    case (kind)
      SCANSTEP: return $sformatf("clk_scan pulse %0d of shift %0d (step %0d), phase %0d", aux[19:0], aux[23:20], step,
                                 aux[19:0] % 4);
      CORESTEP: return $sformatf("clk_core edge at step %0d, scan_en %b, test_mode %b", step, scan_en, test_mode);
      RINGSTEP: return $sformatf("clk_ring edge at step %0d, scan_en %b, test_mode %b", step, scan_en, test_mode);
      default: return $sformatf("step %0d, scan_en %b, test_mode %b, all clocks parked", step, scan_en, test_mode);
    endcase
  endfunction

  task automatic step_process();
    longint now = 0;
    int cursor = 1 + prog_count;
    int step_end = 1 + prog_count + core_count;
    bit res_care = 1'b0;
    logic [63:0] res_expected = '0;
    bit ring_care = 1'b0;
    logic ring_expected = 1'b0;
    while (cursor < step_end) begin
      logic [7:0] kind = rec_kind(cursor);
      logic [23:0] aux = rec_aux(cursor);
      logic [63:0] payload = rec_payload(cursor);
      int step = int'(rec_cycle(cursor));
      real length = 0.0;
      longint start = now;
      longint target;
      cursor++;

      case (kind)
        STEPRES: begin
          res_care = aux[0];
          res_expected = payload;
          continue;
        end
        STEPRING: begin
          ring_care = aux[1];
          ring_expected = aux[0];
          continue;
        end
        ENDRUN: begin
          finish_run();
          return;
        end
        LEVELS: length = 1000.0;
        CORESTEP: length = 1176.0;
        RINGSTEP: length = 10000.0;
        SCANSTEP: length = 1250.0;
        default: fatal($sformatf("unknown step record kind %0h at %0d", kind, cursor - 1));
      endcase

      // inputs, edge, falling edge, then the outputs just before the next step
      if (kind == LEVELS) begin
        target = start + to_ps(length / 2.0);
        #((target - now) * 1ps);
        now = target;
        rst_core_n = payload[0];
        rst_ring_n = payload[1];
        test_mode = payload[2];
        scan_en = payload[3];
      end else begin
        if (kind != RINGSTEP) begin
          drive_rows(payload[15:0]);
        end
        if (kind == RINGSTEP || kind == SCANSTEP) begin
          ring_in = kind == RINGSTEP ? payload[0] : payload[16];
          ring_shift = kind == RINGSTEP ? payload[1] : payload[17];
          ring_update = 1'b0;
        end
        target = start + to_ps(length / 4.0);
        #((target - now) * 1ps);
        now = target;
        case (kind)
          CORESTEP: clk_core = 1'b1;
          RINGSTEP: clk_ring = 1'b1;
          default: clk_scan = 1'b1;
        endcase
        target = start + to_ps(3.0 * length / 4.0);
        #((target - now) * 1ps);
        now = target;
        clk_core = 1'b0;
        clk_ring = 1'b0;
        clk_scan = 1'b0;
      end

      target = start + to_ps(7.0 * length / 8.0);
      #((target - now) * 1ps);
      now = target;
      if (res_care && res_out !== res_expected) begin
        for (int net = 0; net < 32; net++) begin
          if (res_out[2*net +: 2] !== res_expected[2*net +: 2]) begin
            fail($sformatf("res_out mismatch after %s: net %0d (tile %0d, column %0d) expected %b, seen %b; expected %h, seen %h",
                           step_label(step, kind, aux), net, net / 4, net / 4 % 4, res_expected[2*net +: 2],
                           res_out[2*net +: 2], res_expected, res_out));
            break;
          end
        end
      end
      if (ring_care && ring_out !== ring_expected) begin
        fail($sformatf("ring_out mismatch after %s: expected %b, seen %b", step_label(step, kind, aux),
                       ring_expected, ring_out));
      end

      target = start + to_ps(length);
      #((target - now) * 1ps);
      now = target;
    end
    fatal("stepped case ends without an end record");
  endtask

  task automatic watchdog();
    #((to_ps(1176.0 * (end_cycle + 64))) * 1ps);
    fatal($sformatf("watchdog: run did not end by clk_core cycle %0d", end_cycle + 64));
  endtask

  initial begin
    for (int tile = 0; tile < 8; tile++) begin
      op_valid[tile] = '0;
      op_word[tile] = '0;
    end
    load_case();
    if (stepped_case()) begin
      fork
        step_process();
        watchdog();
      join_none
    end else begin
      fork
        core_process();
        ring_process();
        watchdog();
      join_none
    end
  end

endmodule
