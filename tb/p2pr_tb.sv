`timescale 1ns/1ps

module p2pr_tb;

  localparam int PORTS = 8;
  localparam int HOST = 8;
  localparam int STREAMS = 2 * PORTS;
  localparam int MAX_BEATS = 18;
  localparam int COUNT_MAX = 63;
  localparam int POOL = 4096;
  localparam int FLAG_SETTLE = 16;

  // Loop bounds are variables so that Verilator keeps these loops as loops.
  // Unrolled around the inlined tasks, they made the bench take over 20
  // minutes to compile.
  int loop_ports = PORTS;
  int loop_streams = STREAMS;
  int loop_destinations = HOST + 1;
  int loop_registers = 64;

  localparam logic [2:0] FMT_3DW = 3'b000;
  localparam logic [2:0] FMT_4DW = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA = 3'b011;
  localparam logic [4:0] TYPE_MEMORY = 5'b00000;
  localparam logic [4:0] TYPE_COMPLETION = 5'b01010;
  localparam logic [4:0] TYPE_MESSAGE = 5'b10000;

  localparam logic [7:0] FRAMING_ERROR = 8'h40;
  localparam logic [7:0] ACK_ERROR = 8'h41;

  typedef struct packed {
    logic [7:0] gap;
    logic sop;
    logic eop;
    logic [127:0] data;
  } beat_t;

  // pins
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PORTS-1:0] ingress_valid = '0;
  logic [PORTS-1:0] ingress_sop = '0;
  logic [PORTS-1:0] ingress_eop = '0;
  logic [127:0] ingress_data [PORTS] = '{default: '0};
  wire [PORTS-1:0] ingress_ready;

  wire [PORTS-1:0] egress_valid;
  wire [PORTS-1:0] egress_sop;
  wire [PORTS-1:0] egress_eop;
  wire [2:0] egress_source [PORTS];
  wire [127:0] egress_data [PORTS];
  logic [PORTS-1:0] egress_ready = '0;

  logic [PORTS-1:0] ack_valid = '0;
  logic [2:0] ack_source [PORTS] = '{default: '0};

  wire [PORTS-1:0] host_valid;
  wire [PORTS-1:0] host_sop;
  wire [PORTS-1:0] host_eop;
  wire [127:0] host_data [PORTS];
  logic [PORTS-1:0] host_ready = '0;

  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  logic cfg_out_ready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

`define P2PR_PORT(n) \
    .ingress``n``_valid(ingress_valid[n]), \
    .ingress``n``_sop(ingress_sop[n]), \
    .ingress``n``_eop(ingress_eop[n]), \
    .ingress``n``_data(ingress_data[n]), \
    .ingress``n``_ready(ingress_ready[n]), \
    .egress``n``_valid(egress_valid[n]), \
    .egress``n``_sop(egress_sop[n]), \
    .egress``n``_eop(egress_eop[n]), \
    .egress``n``_source(egress_source[n]), \
    .egress``n``_data(egress_data[n]), \
    .egress``n``_ready(egress_ready[n]), \
    .ack``n``_valid(ack_valid[n]), \
    .ack``n``_source(ack_source[n]), \
    .host``n``_valid(host_valid[n]), \
    .host``n``_sop(host_sop[n]), \
    .host``n``_eop(host_eop[n]), \
    .host``n``_data(host_data[n]), \
    .host``n``_ready(host_ready[n]),

  p2pr dut (
    .clk(clk),
    .rst_n(rst_n),
    `P2PR_PORT(0)
    `P2PR_PORT(1)
    `P2PR_PORT(2)
    `P2PR_PORT(3)
    `P2PR_PORT(4)
    `P2PR_PORT(5)
    `P2PR_PORT(6)
    `P2PR_PORT(7)
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef P2PR_PORT

  // run control
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int fails = 0;
  int watchdog_cycles = 100000;
  bit noise = 1'b0;

  // reset tracking
  logic rst_last = 1'b1;
  int reset_low_edge = 0;
  int reset_high_edge = -1000;
  int quiet_from = 3;
  int quiet_until = -1000;
  bit ignore = 1'b1;

  // ingress drivers
  beat_t send_q [PORTS][$];
  beat_t drive_beat [PORTS];
  bit drive_loaded [PORTS] = '{default: 1'b0};
  bit drove_real [PORTS] = '{default: 1'b0};
  int drive_wait [PORTS] = '{default: 0};

  // ready patterns, in percent of cycles
  int egress_ready_pct [PORTS] = '{default: 100};
  int host_ready_pct [PORTS] = '{default: 100};
  int cfg_out_ready_pct = 100;
  int egress_stop_after [PORTS] = '{default: 0};

  // link model
  int ack_due [PORTS][$];
  int ack_src [PORTS][$];
  int ack_delay_min = 40;
  int ack_delay_max = 40;
  bit ack_hold [PORTS][PORTS] = '{default: '{default: 1'b0}};

  // configuration driver
  logic [31:0] cfg_q [$];
  logic [31:0] cfg_word = '0;
  bit cfg_loaded = 1'b0;
  bit cfg_drove_real = 1'b0;
  int cfg_gap_pct = 0;

  // ingress framing model
  logic [127:0] frame_beats [PORTS][MAX_BEATS];
  int frame_count [PORTS] = '{default: 0};
  bit frame_active [PORTS] = '{default: 1'b0};
  int frame_start [PORTS] = '{default: 0};

  // accepted TLPs
  logic [127:0] tlp_beats [POOL][MAX_BEATS];
  int tlp_length [POOL] = '{default: 0};
  int tlp_source [POOL] = '{default: 0};
  int tlp_header_cycle [POOL] = '{default: 0};
  int tlp_done_cycle [POOL] = '{default: 0};
  bit tlp_write [POOL] = '{default: 1'b0};
  logic [43:0] tlp_page [POOL] = '{default: '0};
  bit tlp_live [POOL] = '{default: 1'b0};
  int next_id = 0;
  int order_q [PORTS][$];

  // output streams, egress 0-7 then host 8-15
  int out_id [STREAMS] = '{default: -1};
  int out_beat [STREAMS] = '{default: 0};
  bit last_valid [STREAMS+1] = '{default: 1'b0};
  bit last_ready [STREAMS+1] = '{default: 1'b0};
  logic [132:0] last_word [STREAMS+1] = '{default: '0};

  // ordering state seen at the pins
  int acks [PORTS][PORTS] = '{default: '{default: 0}};
  int peer_open [PORTS][PORTS] = '{default: '{default: 0}};
  int host_done [PORTS] = '{default: 0};
  int appeared [PORTS][HOST+1] = '{default: '{default: 0}};
  int last_ack_cycle [PORTS] = '{default: 0};

  // configuration model
  logic [31:0] window_reg [64] = '{default: '0};
  logic [31:0] route_reg [64] = '{default: '0};
  int log_cycle [$];
  logic [7:0] log_address [$];
  logic [31:0] log_old [$];
  logic [31:0] log_new [$];
  int disable_cycle [PORTS] = '{default: -1000};
  bit cfg_expect_data = 1'b0;
  logic [7:0] cfg_write_address = '0;
  logic [31:0] read_value [$];
  logic [31:0] read_mask [$];
  logic [7:0] read_address [$];

  // error flags
  logic [7:0] framing_flags = '0;
  logic [7:0] framing_unknown = '0;
  logic [7:0] ack_flags = '0;
  logic [7:0] ack_unknown = '0;
  int framing_event [PORTS] = '{default: -1000};
  int ack_event [PORTS] = '{default: -1000};

  // statistics
  int accepted_count = 0;
  int dropped_count = 0;
  int delivered_count = 0;

  // measurements
  bit measure_pairs = 1'b0;
  int pair_end [PORTS][$];
  bit measure_release = 1'b0;
  int release_worst = 0;
  int release_count = 0;
  bit rate_watch [PORTS] = '{default: 1'b0};
  bit rate_started [PORTS] = '{default: 1'b0};
  int stall_count [PORTS] = '{default: 0};
  int rate_beats [PORTS] = '{default: 0};
  bit egress_watch [PORTS] = '{default: 1'b0};
  int egress_first [PORTS] = '{default: -1};
  int egress_last [PORTS] = '{default: -1};
  int egress_beats [PORTS] = '{default: 0};
  int wait_bound = 0;
  int wait_worst = 0;
  int last_appear [PORTS] = '{default: 0};
  int first_transfer [PORTS] = '{default: -1};

  // stray ack sent with a header beat of source 0
  int stray_port = -1;
  int stray_cycle = -1;

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic string stream_name(int o);
    return o < PORTS ? $sformatf("egress%0d", o) : $sformatf("host%0d", o - PORTS);
  endfunction

  function automatic string dest_name(int d);
    return d == HOST ? "host" : $sformatf("peer %0d", d);
  endfunction

  function automatic string mask_names(logic [8:0] mask);
    string text = "";
    for (int d = 0; d < loop_destinations; d++)
      if (mask[d])
        text = {text, text == "" ? "" : " or ", dest_name(d)};
    return text;
  endfunction

  task automatic fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    fails++;
    if (fails >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", fails);
      $finish;
    end
  endtask

  // register model
  function automatic logic [31:0] reset_value(int address);
    case (address % 8)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_0FFF;
      4: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit port_enabled(int port);
    return window_reg[8*port+4][0];
  endfunction

  function automatic int route(int source, logic [43:0] page);
    for (int n = 0; n < loop_ports; n++) begin
      logic [43:0] base;
      logic [43:0] limit;
      base = {route_reg[8*n+1][11:0], route_reg[8*n]};
      limit = {route_reg[8*n+3][11:0], route_reg[8*n+2]};
      if (n != source && route_reg[8*n+4][0] && base <= page && page <= limit)
        return n;
    end
    return HOST;
  endfunction

  // A header decoded within 8 cycles of a window write may see either value,
  // so every prefix of the writes in that span gives an allowed destination.
  function automatic logic [8:0] allowed(int id);
    logic [8:0] mask;
    int first;
    int header;
    if (!tlp_write[id])
      return 9'h100;
    header = tlp_header_cycle[id];
    route_reg = window_reg;
    first = log_cycle.size();
    for (int i = log_cycle.size() - 1; i >= 0 && log_cycle[i] > header - 8; i--) begin
      route_reg[log_address[i]] = log_old[i];
      first = i;
    end
    mask = 9'(1) << route(tlp_source[id], tlp_page[id]);
    for (int i = first; i < log_cycle.size() && log_cycle[i] <= header + 8; i++) begin
      route_reg[log_address[i]] = log_new[i];
      mask |= 9'(1) << route(tlp_source[id], tlp_page[id]);
    end
    return mask;
  endfunction

  function automatic logic [7:0] recent(int events [PORTS]);
    logic [7:0] bits = '0;
    for (int p = 0; p < loop_ports; p++)
      bits[p] = cycle - events[p] < FLAG_SETTLE;
    return bits;
  endfunction

  task automatic expect_read(logic [7:0] address);
    logic [31:0] value;
    logic [31:0] mask = 32'hFFFF_FFFF;
    if (address < 64)
      value = window_reg[address];
    else if (address == FRAMING_ERROR) begin
      value = {24'h0, framing_flags};
      mask = ~{24'h0, framing_unknown | recent(framing_event)};
    end else if (address == ACK_ERROR) begin
      value = {24'h0, ack_flags};
      mask = ~{24'h0, ack_unknown | recent(ack_event)};
    end else
      value = 32'h0;
    read_value.push_back(value);
    read_mask.push_back(mask);
    read_address.push_back(address);
  endtask

  task automatic apply_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    if (address < 64) begin
      case (address % 8)
        0, 2: value = data;
        1, 3: value = {20'h0, data[11:0]};
        4: value = {31'h0, data[0]};
        default: return;
      endcase
      if (address % 8 == 4 && !value[0] && window_reg[address][0])
        disable_cycle[address/8] = cycle;
      log_cycle.push_back(cycle);
      log_address.push_back(address);
      log_old.push_back(window_reg[address]);
      log_new.push_back(value);
      window_reg[address] = value;
    end else if (address == FRAMING_ERROR) begin
      for (int p = 0; p < loop_ports; p++)
        if (data[p]) begin
          framing_unknown[p] = cycle - framing_event[p] < FLAG_SETTLE;
          framing_flags[p] = framing_unknown[p];
        end
    end else if (address == ACK_ERROR) begin
      for (int p = 0; p < loop_ports; p++)
        if (data[p]) begin
          ack_unknown[p] = cycle - ack_event[p] < FLAG_SETTLE;
          ack_flags[p] = ack_unknown[p];
        end
    end
  endtask

  // reset of the whole environment
  task automatic flush();
    for (int p = 0; p < loop_ports; p++) begin
      send_q[p].delete();
      drive_loaded[p] = 1'b0;
      drove_real[p] = 1'b0;
      frame_active[p] = 1'b0;
      order_q[p].delete();
      ack_due[p].delete();
      ack_src[p].delete();
      host_done[p] = 0;
      last_ack_cycle[p] = 0;
      disable_cycle[p] = -1000;
      framing_event[p] = -1000;
      ack_event[p] = -1000;
      egress_stop_after[p] = 0;
      for (int q = 0; q < loop_ports; q++) begin
        acks[p][q] = 0;
        peer_open[p][q] = 0;
      end
      for (int d = 0; d < loop_destinations; d++)
        appeared[p][d] = 0;
    end
    for (int o = 0; o < loop_streams; o++)
      out_id[o] = -1;
    for (int o = 0; o <= loop_streams; o++)
      last_valid[o] = 1'b0;
    for (int i = 0; i < POOL; i++)
      tlp_live[i] = 1'b0;
    for (int a = 0; a < loop_registers; a++)
      window_reg[a] = reset_value(a);
    log_cycle.delete();
    log_address.delete();
    log_old.delete();
    log_new.delete();
    cfg_q.delete();
    cfg_loaded = 1'b0;
    cfg_drove_real = 1'b0;
    cfg_expect_data = 1'b0;
    read_value.delete();
    read_mask.delete();
    read_address.delete();
    framing_flags = '0;
    framing_unknown = '0;
    ack_flags = '0;
    ack_unknown = '0;
  endtask

  // output checks
  task automatic stream_pins(int o, output bit valid, output bit ready, output bit sop, output bit eop,
                             output logic [2:0] source, output logic [127:0] data);
    if (o < PORTS) begin
      valid = egress_valid[o];
      ready = egress_ready[o];
      sop = egress_sop[o];
      eop = egress_eop[o];
      source = egress_source[o];
      data = egress_data[o];
    end else begin
      valid = host_valid[o-PORTS];
      ready = host_ready[o-PORTS];
      sop = host_sop[o-PORTS];
      eop = host_eop[o-PORTS];
      source = 3'(o - PORTS);
      data = host_data[o-PORTS];
    end
  endtask

  task automatic check_hold(int o, bit valid, bit ready, logic [132:0] word, string name);
    if (last_valid[o] && !last_ready[o]) begin
      if (!valid)
        fail($sformatf("%s dropped valid before its beat was taken", name));
      else if (word != last_word[o])
        fail($sformatf("%s changed its beat before it was taken: was %h, now %h", name, last_word[o], word));
    end
    last_valid[o] = valid;
    last_ready[o] = ready;
    last_word[o] = word;
  endtask

  task automatic first_beat(int o, bit sop, logic [2:0] source);
    int s;
    int dest;
    int id;
    logic [8:0] mask;
    s = o < PORTS ? int'(source) : o - PORTS;
    dest = o < PORTS ? o : HOST;
    if (!sop) begin
      fail($sformatf("%s starts a packet without sop", stream_name(o)));
      out_id[o] = -2;
      return;
    end
    if (order_q[s].size() == 0) begin
      fail($sformatf("%s shows a TLP of source %0d, which has no accepted TLP outstanding", stream_name(o), s));
      out_id[o] = -2;
      return;
    end
    id = order_q[s].pop_front();
    mask = allowed(id);
    if (!mask[dest])
      fail($sformatf("%s shows TLP %0d of source %0d (header at cycle %0d, page %h), expected on %s",
                     stream_name(o), id, s, tlp_header_cycle[id], tlp_page[id], mask_names(mask)));

    // ordering rule at the pins
    for (int y = 0; y < loop_ports; y++)
      if (y != dest && acks[y][s] < appeared[s][y])
        fail($sformatf("%s shows TLP %0d of source %0d while %0d of its writes to peer %0d are unacked",
                       stream_name(o), id, s, appeared[s][y] - acks[y][s], y));
    if (dest != HOST && host_done[s] < appeared[s][HOST])
      fail($sformatf("%s shows TLP %0d of source %0d while %0d of its host TLPs are incomplete",
                     stream_name(o), id, s, appeared[s][HOST] - host_done[s]));
    if (dest != HOST && appeared[s][dest] - acks[dest][s] >= COUNT_MAX)
      fail($sformatf("%s shows write %0d of source %0d with %0d writes to that peer unacked",
                     stream_name(o), id, s, appeared[s][dest] - acks[dest][s]));

    // measurements
    if (dest == HOST && measure_release) begin
      if (cycle - last_ack_cycle[s] > release_worst)
        release_worst = cycle - last_ack_cycle[s];
      release_count++;
      $display("release: source %0d ack at cycle %0d, host beat at cycle %0d", s, last_ack_cycle[s], cycle);
    end
    if (dest != HOST && wait_bound > 0) begin
      int start;
      start = tlp_done_cycle[id] > last_appear[s] ? tlp_done_cycle[id] : last_appear[s];
      if (cycle - start > wait_worst)
        wait_worst = cycle - start;
      if (cycle - start > wait_bound)
        fail($sformatf("%s shows TLP %0d of source %0d after waiting %0d cycles, bound %0d",
                       stream_name(o), id, s, cycle - start, wait_bound));
      last_appear[s] = cycle;
    end

    if (dest != HOST)
      peer_open[dest][s]++;
    appeared[s][dest]++;
    out_id[o] = id;
    out_beat[o] = 0;
  endtask

  task automatic take_beat(int o, bit sop, bit eop, logic [2:0] source, logic [127:0] data);
    int id;
    int k;
    bit expect_eop;
    id = out_id[o];
    k = out_beat[o];
    if (id < 0) begin
      if (eop)
        out_id[o] = -1;
      return;
    end
    expect_eop = k >= tlp_length[id] - 1;
    if (k < MAX_BEATS && data != tlp_beats[id][k])
      fail($sformatf("%s beat %0d of TLP %0d from source %0d: expected %h, seen %h",
                     stream_name(o), k, id, tlp_source[id], tlp_beats[id][k], data));
    if (sop != (k == 0) || eop != expect_eop)
      fail($sformatf("%s beat %0d of %0d-beat TLP %0d: sop %0d eop %0d", stream_name(o), k,
                     tlp_length[id], id, sop, eop));
    if (o < PORTS && int'(source) != tlp_source[id])
      fail($sformatf("%s beat %0d of TLP %0d: source %0d, expected %0d", stream_name(o), k, id,
                     source, tlp_source[id]));
    out_beat[o]++;
    if (o < PORTS) begin
      if (egress_watch[o]) begin
        if (egress_first[o] < 0)
          egress_first[o] = cycle;
        egress_last[o] = cycle;
        egress_beats[o]++;
      end
      if (egress_stop_after[o] > 0) begin
        egress_stop_after[o]--;
        if (egress_stop_after[o] == 0)
          egress_ready_pct[o] = 0;
      end
    end
    if (!(eop || expect_eop))
      return;

    // packet complete
    out_id[o] = -1;
    tlp_live[id] = 1'b0;
    delivered_count++;
    if (o < PORTS) begin
      ack_due[o].push_back(cycle + ack_delay_min + int'($urandom_range(0, ack_delay_max - ack_delay_min)));
      ack_src[o].push_back(tlp_source[id]);
    end else begin
      host_done[o-PORTS]++;
      if (measure_pairs)
        pair_end[o-PORTS].push_back(cycle);
    end
  endtask

  task automatic check_outputs();
    bit valid [STREAMS];
    bit ready [STREAMS];
    bit sop [STREAMS];
    bit eop [STREAMS];
    logic [2:0] source [STREAMS];
    logic [127:0] data [STREAMS];

    // hold rule and packet starts, against the counts before this edge
    for (int o = 0; o < loop_streams; o++) begin
      stream_pins(o, valid[o], ready[o], sop[o], eop[o], source[o], data[o]);
      check_hold(o, valid[o], ready[o], {source[o], sop[o], eop[o], data[o]}, stream_name(o));
      if (valid[o] && out_id[o] == -1)
        first_beat(o, sop[o], source[o]);
    end

    // transfers
    for (int o = 0; o < loop_streams; o++)
      if (valid[o] && ready[o])
        take_beat(o, sop[o], eop[o], source[o], data[o]);

    // configuration responses
    check_hold(STREAMS, cfg_out_valid, cfg_out_ready, {101'h0, cfg_out_data}, "cfg_out");
    if (cfg_out_valid && cfg_out_ready) begin
      if (read_value.size() == 0)
        fail($sformatf("cfg_out gives %h with no read outstanding", cfg_out_data));
      else begin
        logic [31:0] value;
        logic [31:0] mask;
        logic [7:0] address;
        value = read_value.pop_front();
        mask = read_mask.pop_front();
        address = read_address.pop_front();
        if ((cfg_out_data & mask) != (value & mask))
          fail($sformatf("read of register %h gives %h, expected %h (mask %h)", address, cfg_out_data, value, mask));
      end
    end
  endtask

  task automatic count_acks();
    for (int d = 0; d < loop_ports; d++)
      if (ack_valid[d]) begin
        int s;
        bit pending;
        s = ack_source[d];
        acks[d][s]++;
        last_ack_cycle[s] = cycle;
        if (peer_open[d][s] > 0)
          peer_open[d][s]--;
        else begin
          pending = 1'b0;
          foreach (order_q[s][i]) begin
            logic [8:0] mask;
            mask = allowed(order_q[s][i]);
            pending |= mask[d];
          end
          if (pending)
            ack_unknown[d] = 1'b1;
          else begin
            ack_flags[d] = 1'b1;
            ack_event[d] = cycle;
          end
        end
      end
  endtask

  // ingress model
  task automatic framing_drop(int s);
    framing_flags[s] = 1'b1;
    framing_event[s] = cycle;
    dropped_count++;
  endtask

  task automatic finish_frame(int s);
    logic [127:0] header;
    bit write;
    int length;
    int expected;
    int id;
    frame_active[s] = 1'b0;
    header = frame_beats[s][0];
    write = header[127:126] == 2'b01 && header[124:120] == TYPE_MEMORY;
    length = header[105:96] == 0 ? 1024 : int'(header[105:96]);
    expected = 1 + (length + int'(header[111]) + 3) / 4;
    if (frame_count[s] > MAX_BEATS || (write && frame_count[s] != expected)) begin
      framing_drop(s);
      return;
    end
    id = next_id;
    next_id = (next_id + 1) % POOL;
    if (tlp_live[id]) begin
      fail("the bench's TLP pool overflowed");
      $finish;
    end
    tlp_live[id] = 1'b1;
    for (int k = 0; k < frame_count[s]; k++)
      tlp_beats[id][k] = frame_beats[s][k];
    tlp_length[id] = frame_count[s];
    tlp_source[id] = s;
    tlp_header_cycle[id] = frame_start[s];
    tlp_done_cycle[id] = cycle;
    tlp_write[id] = write;
    tlp_page[id] = header[125] ? {header[63:32], header[31:20]} : {32'h0, header[63:52]};
    order_q[s].push_back(id);
    accepted_count++;
  endtask

  task automatic accept_beat(int s, bit sop, bit eop, logic [127:0] data);
    if (sop) begin
      if (frame_active[s])
        framing_drop(s);
      else if (!port_enabled(s) && cycle - disable_cycle[s] >= 8)
        fail($sformatf("ingress%0d takes a new TLP %0d cycles after its port was disabled", s, cycle - disable_cycle[s]));
      frame_active[s] = 1'b1;
      frame_count[s] = 0;
      frame_start[s] = cycle;
    end else if (!frame_active[s]) begin
      framing_drop(s);
      return;
    end
    if (frame_count[s] < MAX_BEATS)
      frame_beats[s][frame_count[s]] = data;
    frame_count[s]++;
    if (eop)
      finish_frame(s);
  endtask

  task automatic watch_ingress();
    for (int s = 0; s < loop_ports; s++) begin
      if (rate_watch[s]) begin
        if (ingress_valid[s] && ingress_ready[s]) begin
          rate_started[s] = 1'b1;
          rate_beats[s]++;
        end else if (ingress_valid[s] && rate_started[s])
          stall_count[s]++;
      end
      if (ingress_valid[s] && ingress_ready[s]) begin
        if (first_transfer[s] < 0)
          first_transfer[s] = cycle;
        accept_beat(s, ingress_sop[s], ingress_eop[s], ingress_data[s]);
      end
    end
  endtask

  task automatic watch_config();
    if (!(cfg_in_valid && cfg_in_ready))
      return;
    if (cfg_expect_data) begin
      cfg_expect_data = 1'b0;
      apply_write(cfg_write_address, cfg_in_data);
    end else if (cfg_in_data[31]) begin
      cfg_expect_data = 1'b1;
      cfg_write_address = cfg_in_data[7:0];
    end else
      expect_read(cfg_in_data[7:0]);
  endtask

  task automatic check_quiet();
    if (ingress_ready != '0 || egress_valid != '0 || host_valid != '0 || cfg_in_ready || cfg_out_valid)
      fail($sformatf("output active in reset: ingress_ready %b egress_valid %b host_valid %b cfg_in_ready %b cfg_out_valid %b",
                     ingress_ready, egress_valid, host_valid, cfg_in_ready, cfg_out_valid));
  endtask

  // input drivers
  task automatic drive_inputs();
    for (int s = 0; s < loop_ports; s++) begin
      if (ingress_valid[s] && ingress_ready[s] && drove_real[s])
        drive_loaded[s] = 1'b0;
      if (!drive_loaded[s] && send_q[s].size() > 0) begin
        drive_beat[s] = send_q[s].pop_front();
        drive_loaded[s] = 1'b1;
        drive_wait[s] = int'(drive_beat[s].gap);
      end else if (drive_loaded[s] && drive_wait[s] > 0)
        drive_wait[s]--;
      drove_real[s] = !noise && drive_loaded[s] && drive_wait[s] == 0;
      if (s == 0 && drove_real[s] && drive_beat[s].sop && stray_port >= 0)
        stray_cycle = cycle + 1;
      if (drove_real[s]) begin
        ingress_valid[s] <= 1'b1;
        ingress_sop[s] <= drive_beat[s].sop;
        ingress_eop[s] <= drive_beat[s].eop;
        ingress_data[s] <= drive_beat[s].data;
      end else begin
        ingress_valid[s] <= noise && chance(50);
        ingress_sop[s] <= chance(50);
        ingress_eop[s] <= chance(50);
        ingress_data[s] <= random_beat();
      end
    end

    for (int d = 0; d < loop_ports; d++) begin
      int found;
      egress_ready[d] <= noise ? chance(50) : chance(egress_ready_pct[d]);
      host_ready[d] <= noise ? chance(50) : chance(host_ready_pct[d]);
      found = -1;
      if (!noise)
        foreach (ack_due[d][i])
          if (found < 0 && ack_due[d][i] <= cycle + 1 && !ack_hold[d][ack_src[d][i]])
            found = i;
      if (d == stray_port && stray_cycle == cycle + 1) begin
        ack_valid[d] <= 1'b1;
        ack_source[d] <= 3'd0;
        stray_port = -1;
      end else if (found >= 0) begin
        ack_valid[d] <= 1'b1;
        ack_source[d] <= 3'(ack_src[d][found]);
        ack_due[d].delete(found);
        ack_src[d].delete(found);
      end else begin
        ack_valid[d] <= noise && (cycle == reset_high_edge || chance(30));
        ack_source[d] <= 3'($urandom);
      end
    end

    cfg_out_ready <= noise ? chance(50) : chance(cfg_out_ready_pct);
    if (cfg_in_valid && cfg_in_ready && cfg_drove_real)
      cfg_loaded = 1'b0;
    if (!cfg_loaded && cfg_q.size() > 0) begin
      cfg_word = cfg_q.pop_front();
      cfg_loaded = 1'b1;
    end
    cfg_drove_real = !noise && cfg_loaded && (cfg_drove_real || chance(100 - cfg_gap_pct));
    if (cfg_drove_real) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= cfg_word;
    end else begin
      cfg_in_valid <= noise && chance(50);
      cfg_in_data <= $urandom;
    end
  endtask

  // clock and edge processing
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && rst_last) begin
      reset_low_edge = cycle;
      quiet_from = cycle + 3;
      flush();
    end
    if (rst_n && !rst_last) begin
      reset_high_edge = cycle;
      quiet_until = cycle + 2;
    end
    rst_last = rst_n;
    ignore = !rst_n || cycle <= quiet_until;
    if ((!rst_n && cycle >= quiet_from) || cycle <= quiet_until)
      check_quiet();
    if (!ignore) begin
      check_outputs();
      count_acks();
      watch_ingress();
      watch_config();
    end
    drive_inputs();
  end

  initial begin
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL cycle %0d: watchdog, test %s did not finish", cycle, test_name);
        $finish;
      end
    end
  end

  // stimulus helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length, bit with_noise);
    rst_n = 1'b0;
    noise = with_noise;
    wait_cycles(length);
    rst_n = 1'b1;
    wait_cycles(1);
    noise = 1'b0;
  endtask

  task automatic push_beat(int s, logic [127:0] data, bit sop, bit eop, int gap);
    beat_t beat;
    beat.gap = 8'(gap);
    beat.sop = sop;
    beat.eop = eop;
    beat.data = data;
    send_q[s].push_back(beat);
  endtask

  function automatic int pick_gap(int gap_pct);
    return chance(gap_pct) ? int'($urandom_range(1, 4)) : 0;
  endfunction

  function automatic logic [127:0] make_header(logic [2:0] fmt, logic [4:0] kind, bit td, int length,
                                               logic [43:0] page);
    logic [127:0] header;
    logic [63:0] address;
    header = random_beat();
    address = {page, 18'($urandom), 2'b00};
    header[127:125] = fmt;
    header[124:120] = kind;
    header[111] = td;
    header[105:96] = 10'(length);
    if (fmt[0]) begin
      header[63:32] = address[63:32];
      header[31:0] = address[31:0];
    end else
      header[63:32] = address[31:0];
    return header;
  endfunction

  function automatic int data_beats(int length, bit td);
    return 1 + ((length == 0 ? 1024 : length) + int'(td) + 3) / 4;
  endfunction

  // beats = 0 sends the count that the header implies
  task automatic send_tlp(int s, logic [2:0] fmt, logic [4:0] kind, bit td, int length, logic [43:0] page,
                          int beats, int gap_pct);
    int count;
    count = beats > 0 ? beats : fmt[1] ? data_beats(length, td) : 1;
    push_beat(s, make_header(fmt, kind, td, length, page), 1'b1, count == 1, pick_gap(gap_pct));
    for (int k = 1; k < count; k++)
      push_beat(s, random_beat(), 1'b0, k == count - 1, pick_gap(gap_pct));
  endtask

  // a TLP without eop, ended by the next sop
  task automatic send_open(int s, logic [43:0] page, int beats);
    push_beat(s, make_header(FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 64, page), 1'b1, 1'b0, 0);
    for (int k = 1; k < beats; k++)
      push_beat(s, random_beat(), 1'b0, 1'b0, 0);
  endtask

  task automatic send_write(int s, logic [43:0] page, int length, bit td, int gap_pct);
    logic [2:0] fmt;
    fmt = page[43:12] == 0 && chance(50) ? FMT_3DW_DATA : FMT_4DW_DATA;
    send_tlp(s, fmt, TYPE_MEMORY, td, length, page, 0, gap_pct);
  endtask

  // window map
  function automatic logic [43:0] region(int r);
    return r < 6 ? 44'h100 + 44'(r) * 44'h10 : 44'h3C5_0000_1000 + 44'(r - 6) * 44'h10;
  endfunction

  function automatic logic [43:0] standard_base(int port);
    return port < 4 ? region(port) : region(port + 2);
  endfunction

  function automatic logic [43:0] peer_page(int port);
    return standard_base(port) + 44'($urandom_range(0, 7));
  endfunction

  function automatic logic [43:0] host_page();
    return chance(50) ? 44'h080 + 44'($urandom_range(0, 63)) : 44'h3C5_0000_4000 + 44'($urandom_range(0, 63));
  endfunction

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    cfg_q.push_back({1'b1, 23'($urandom), address});
    cfg_q.push_back(data);
  endtask

  task automatic cfg_read(logic [7:0] address);
    cfg_q.push_back({1'b0, 23'($urandom), address});
  endtask

  task automatic set_window(int port, logic [43:0] base, logic [43:0] limit);
    cfg_write(8'(8*port), base[31:0]);
    cfg_write(8'(8*port+1), {20'($urandom), base[43:32]});
    cfg_write(8'(8*port+2), limit[31:0]);
    cfg_write(8'(8*port+3), {20'($urandom), limit[43:32]});
  endtask

  task automatic set_enable(int port, bit enable);
    cfg_write(8'(8*port+4), {31'($urandom), enable});
  endtask

  task automatic setup_standard();
    for (int n = 0; n < loop_ports; n++)
      set_window(n, standard_base(n), standard_base(n) + 44'h7);
  endtask

  task automatic set_readies(int pct);
    for (int p = 0; p < loop_ports; p++) begin
      egress_ready_pct[p] = pct;
      host_ready_pct[p] = pct;
    end
    cfg_out_ready_pct = pct;
  endtask

  task automatic release_acks();
    for (int d = 0; d < loop_ports; d++)
      for (int s = 0; s < loop_ports; s++)
        ack_hold[d][s] = 1'b0;
  endtask

  function automatic bit drained();
    if (cfg_q.size() > 0 || cfg_loaded || cfg_expect_data || read_value.size() > 0)
      return 1'b0;
    for (int p = 0; p < loop_ports; p++)
      if (send_q[p].size() > 0 || drive_loaded[p] || frame_active[p] || order_q[p].size() > 0 ||
          ack_due[p].size() > 0 || out_id[p] != -1 || out_id[p+PORTS] != -1)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_stuck();
    for (int p = 0; p < loop_ports; p++) begin
      $display("  port %0d: to send %0d beats, loaded %0d, ingress_ready %0d, in frame %0d, waiting TLPs %0d, egress %0d host %0d, acks pending %0d",
               p, send_q[p].size(), drive_loaded[p], ingress_ready[p], frame_active[p], order_q[p].size(),
               out_id[p], out_id[p+PORTS], ack_due[p].size());
      if (order_q[p].size() > 0)
        $display("    oldest waiting TLP %0d: %0d beats, accepted at cycle %0d, to %s", order_q[p][0],
                 tlp_length[order_q[p][0]], tlp_done_cycle[order_q[p][0]], mask_names(allowed(order_q[p][0])));
    end
    $display("  configuration: %0d words to send, %0d reads outstanding", cfg_q.size(), read_value.size());
  endtask

  task automatic wait_drain(int limit);
    int start;
    start = cycle;
    while (!drained()) begin
      if (cycle - start > limit) begin
        report_stuck();
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        $display("BENCH FAIL: test %s stuck", test_name);
        $finish;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_until_idle(int s, int limit);
    int start;
    start = cycle;
    while (send_q[s].size() > 0 || drive_loaded[s] || frame_active[s]) begin
      if (cycle - start > limit) begin
        report_stuck();
        fail($sformatf("source %0d did not finish sending within %0d cycles", s, limit));
      end
      wait_cycles(1);
    end
  endtask

  task automatic finish_run();
    wait_drain(20000);
    wait_cycles(FLAG_SETTLE + 4);
    cfg_out_ready_pct = 100;
    cfg_read(FRAMING_ERROR);
    cfg_read(ACK_ERROR);
    wait_drain(2000);
    wait_cycles(10);
    $display("%s: %0d TLPs accepted, %0d delivered, %0d dropped, %0d cycles", test_name, accepted_count,
             delivered_count, dropped_count, cycle);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", fails);
    $finish;
  endtask

  // random traffic
  function automatic logic [43:0] random_page();
    return region($urandom_range(0, 11)) + 44'($urandom_range(0, 24));
  endfunction

  task automatic random_config();
    for (int n = 0; n < loop_ports; n++) begin
      logic [43:0] base;
      base = region($urandom_range(0, 11)) + 44'($urandom_range(0, 8));
      if (chance(12))
        set_window(n, base + 44'h1, base);
      else
        set_window(n, base, base + 44'($urandom_range(0, 16)));
    end
  endtask

  task automatic random_tlp(int s, int gap_pct, int error_pct);
    int pick;
    int length;
    int beats;
    bit td;
    logic [2:0] fmt;
    logic [4:0] kind;
    logic [43:0] page;
    pick = $urandom_range(0, 99);
    td = chance(20);
    length = chance(40) ? $urandom_range(1, 8) : chance(50) ? $urandom_range(9, 64) : 64;
    page = random_page();
    fmt = FMT_4DW_DATA;
    kind = TYPE_MEMORY;
    beats = 0;

    // framing errors
    if (pick < error_pct) begin
      case ($urandom_range(0, 5))
        0: push_beat(s, random_beat(), 1'b0, chance(50), pick_gap(gap_pct));
        1: send_open(s, page, $urandom_range(1, 6));
        2: begin
          fmt = FMT_3DW_DATA;
          kind = TYPE_COMPLETION;
          beats = $urandom_range(19, 21);
        end
        3: beats = data_beats(length, td) + (chance(50) || data_beats(length, td) == 2 ? 1 : -1);
        4: begin
          length = 0;
          beats = $urandom_range(2, 18);
        end
        default: begin
          td = 1'b1;
          length = 64;
          beats = 17;
        end
      endcase
      if (beats > 0)
        send_tlp(s, fmt, kind, td, length, page, beats, gap_pct);

      // a TLP left open ends at the next sop, so always follow with a good one
      fmt = FMT_3DW;
      kind = TYPE_MEMORY;
      td = 1'b0;
      beats = 0;
    end

    // good TLPs of every kind
    else if (pick < 65) begin
      if (pick >= 55)
        page = host_page();
      fmt = page[43:12] == 0 && chance(50) ? FMT_3DW_DATA : FMT_4DW_DATA;
    end else if (pick < 73)
      fmt = chance(50) ? FMT_3DW : FMT_4DW;
    else if (pick < 83) begin
      fmt = FMT_3DW_DATA;
      kind = TYPE_COMPLETION;
    end else if (pick < 88) begin
      fmt = FMT_3DW;
      kind = TYPE_COMPLETION;
    end else if (pick < 93) begin
      fmt = chance(50) ? FMT_4DW : FMT_4DW_DATA;
      kind = TYPE_MESSAGE | 5'($urandom_range(0, 7));
      length = 1;
    end else begin
      fmt = 3'($urandom);
      kind = 5'($urandom_range(1, 31));
      beats = $urandom_range(1, MAX_BEATS);
    end
    send_tlp(s, fmt, kind, td, length, page, beats, gap_pct);
  endtask

  // tests
  task automatic test_workload();
    int pairs;
    int skip;
    int worst;
    int worst_port;
    pairs = 45;
    skip = 5;
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 40;
    ack_delay_max = 40;
    for (int i = 0; i < pairs; i++)
      for (int s = 0; s < loop_ports; s++) begin
        send_write(s, peer_page((s + 1) % PORTS), 64, 1'b0, 0);
        send_write(s, host_page(), 16, 1'b0, 0);
      end
    measure_pairs = 1'b1;
    wait_drain(20000);
    measure_pairs = 1'b0;

    // worst mean over the steady part
    worst = 0;
    worst_port = 0;
    for (int s = 0; s < loop_ports; s++) begin
      int span;
      int mean;
      if (pair_end[s].size() != pairs) begin
        fail($sformatf("source %0d completed %0d pairs, expected %0d", s, pair_end[s].size(), pairs));
        continue;
      end
      span = pair_end[s][pairs-1] - pair_end[s][skip];
      mean = (span + pairs - skip - 2) / (pairs - skip - 1);
      $display("source %0d: %0d cycles for %0d pairs", s, span, pairs - skip - 1);
      if (mean > worst) begin
        worst = mean;
        worst_port = s;
      end
    end
    $display("worst port %0d", worst_port);
    $display("FIGURE pair_cycles %0d", worst);
    if (worst > 100)
      fail($sformatf("a pair takes %0d cycles on port %0d, limit 100", worst, worst_port));
    finish_run();
  endtask

  task automatic test_release();
    int variants = 3;
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 1;
    ack_delay_max = 1;
    for (int s = 0; s < loop_ports; s++)
      for (int v = 0; v < variants; v++) begin
        int d;
        d = (s + 1 + 2 * v) % PORTS;
        ack_hold[d][s] = 1'b1;
        send_write(s, peer_page(d), v == 1 ? 64 : 4, 1'b0, 0);
        case (v)
          0: send_tlp(s, FMT_3DW, TYPE_MEMORY, 1'b0, 1, host_page(), 0, 0);
          1: send_write(s, host_page(), 16, 1'b0, 0);
          default: send_tlp(s, FMT_3DW_DATA, TYPE_COMPLETION, 1'b1, 64, host_page(), 0, 0);
        endcase

        // the host TLP must be held and complete before the ack leaves
        wait_until_idle(s, 500);
        while (ack_due[d].size() == 0)
          wait_cycles(1);
        wait_cycles(10);
        if (order_q[s].size() != 1)
          fail($sformatf("source %0d: host TLP not held behind its write to peer %0d", s, d));
        measure_release = 1'b1;
        ack_hold[d][s] = 1'b0;
        wait_drain(500);
        measure_release = 1'b0;
      end
    $display("FIGURE release_cycles %0d", release_worst);
    if (release_count != variants * PORTS)
      fail($sformatf("%0d releases measured, expected %0d", release_count, variants * PORTS));
    if (release_worst > 5)
      fail($sformatf("ack to host beat takes %0d cycles, limit 5", release_worst));
    finish_run();
  endtask

  task automatic test_random();
    int enable_at [PORTS];
    int hold_until [PORTS][PORTS];
    int next_event;
    int start;
    int count = 250;
    random_config();
    wait_drain(1000);
    for (int p = 0; p < loop_ports; p++) begin
      egress_ready_pct[p] = $urandom_range(25, 90);
      host_ready_pct[p] = $urandom_range(25, 90);
      enable_at[p] = -1;
      for (int q = 0; q < loop_ports; q++)
        hold_until[p][q] = -1;
    end
    cfg_out_ready_pct = 50;
    cfg_gap_pct = 30;
    ack_delay_min = 1;
    ack_delay_max = 80;
    for (int s = 0; s < loop_ports; s++) begin
      int gap_pct;
      gap_pct = $urandom_range(0, 40);
      for (int i = 0; i < count; i++)
        random_tlp(s, gap_pct, 4);
    end

    // events during traffic
    start = cycle;
    next_event = cycle + 100;
    while (cycle - start < 40000) begin
      bit busy;
      wait_cycles(10);
      for (int p = 0; p < loop_ports; p++) begin
        if (enable_at[p] >= 0 && cycle >= enable_at[p]) begin
          set_enable(p, 1'b1);
          enable_at[p] = -1;
        end
        for (int q = 0; q < loop_ports; q++)
          if (hold_until[p][q] >= 0 && cycle >= hold_until[p][q]) begin
            ack_hold[p][q] = 1'b0;
            hold_until[p][q] = -1;
          end
      end
      busy = 1'b0;
      for (int p = 0; p < loop_ports; p++)
        busy |= send_q[p].size() > 0;
      if (!busy)
        break;
      if (cycle >= next_event) begin
        int n;
        int m;
        n = $urandom_range(0, PORTS - 1);
        m = $urandom_range(0, PORTS - 1);
        case ($urandom_range(0, 5))
          0: begin
            logic [43:0] base;
            base = random_page();
            set_window(n, base, base + 44'($urandom_range(0, 16)));
          end
          1: begin
            logic [43:0] page;
            page = random_page();
            cfg_write(8'(8 * n + $urandom_range(0, 3)), page[31:0]);
          end
          2: if (enable_at[n] < 0) begin
            set_enable(n, 1'b0);
            enable_at[n] = cycle + $urandom_range(50, 300);
          end
          3: if (n != m) begin
            ack_hold[n][m] = 1'b1;
            hold_until[n][m] = cycle + $urandom_range(50, 400);
          end
          4: for (int i = 0; i < 4; i++)
            cfg_read(8'($urandom));
          default: cfg_write(chance(50) ? FRAMING_ERROR : ACK_ERROR, $urandom);
        endcase
        next_event = cycle + $urandom_range(60, 300);
      end
    end

    // settle and drain
    for (int p = 0; p < loop_ports; p++)
      if (enable_at[p] >= 0)
        set_enable(p, 1'b1);
    release_acks();
    for (int a = 0; a < loop_registers; a++)
      cfg_read(8'(a));
    finish_run();
  endtask

  task automatic test_config();
    logic [43:0] page;
    int offsets [7] = '{0, 4, 6, 8, 12, 16, 21};
    int passes = 2;
    int writes = 5;
    int steps = 8;

    // reset values and every address
    for (int a = 0; a < 4 * loop_registers; a++)
      cfg_read(8'(a));
    wait_drain(2000);
    for (int a = 0; a < 4 * loop_registers; a++)
      if (a != FRAMING_ERROR && a != ACK_ERROR)
        cfg_write(8'(a), $urandom);
    for (int a = 0; a < 4 * loop_registers; a++)
      cfg_read(8'(a));
    wait_drain(3000);

    // window edges from every source
    setup_standard();
    for (int n = 0; n < loop_ports; n++)
      set_enable(n, 1'b1);
    wait_drain(1000);
    ack_delay_min = 1;
    ack_delay_max = 12;
    for (int s = 0; s < loop_ports; s++)
      for (int d = 0; d < loop_ports; d++) begin
        send_write(s, standard_base(d), 1, 1'b0, 0);
        send_write(s, standard_base(d) + 44'h7, 2, 1'b0, 0);
        send_write(s, standard_base(d) - 44'h1, 1, 1'b0, 0);
        send_write(s, standard_base(d) + 44'h8, 3, 1'b0, 0);
      end
    wait_drain(8000);

    // overlapping windows, each source's own included
    page = region(5);
    set_window(2, page, page + 44'h7);
    set_window(5, page + 44'h4, page + 44'hB);
    set_window(1, page + 44'h6, page + 44'h6);
    set_window(6, page + 44'h6, page + 44'h14);
    set_window(0, page + 44'h10, page + 44'h10);
    wait_drain(1000);
    for (int pass = 0; pass < passes; pass++) begin
      for (int s = 0; s < loop_ports; s++)
        if (pass == 0 || (s != 1 && s != 2))
          foreach (offsets[i])
            send_write(s, page + 44'(offsets[i]), 2, 1'b0, 0);
      wait_drain(4000);
      set_enable(1, 1'b0);
      set_enable(2, 1'b0);
      wait_drain(1000);
    end
    set_enable(1, 1'b1);
    set_enable(2, 1'b1);
    setup_standard();
    wait_drain(1000);

    // disable a port with its queue full and its own TLP half sent
    egress_ready_pct[3] = 0;
    for (int i = 0; i < writes; i++) begin
      send_write(0, peer_page(3), 64, 1'b0, 0);
      send_write(1, peer_page(3), 32, 1'b0, 0);
    end
    send_write(0, host_page(), 4, 1'b0, 0);
    send_write(1, host_page(), 4, 1'b0, 0);
    for (int i = 0; i < 4 * writes; i++)
      send_write(3, chance(50) ? host_page() : peer_page(4), 64, 1'b0, 0);
    wait_cycles(150);
    while (!frame_active[3])
      wait_cycles(1);
    set_enable(3, 1'b0);
    wait_cycles(200);
    if (send_q[3].size() == 0)
      fail("source 3 sent all its TLPs although its port was disabled");
    egress_ready_pct[3] = 100;
    for (int i = 0; i < 1000 && (order_q[0].size() > 0 || order_q[1].size() > 0); i++)
      wait_cycles(1);
    if (order_q[0].size() > 0 || order_q[1].size() > 0)
      fail("writes to a disabled port were not drained and acked");
    set_enable(3, 1'b1);
    wait_drain(6000);

    // window moves while writes stream in
    page = region(11) + 44'h40;
    ack_delay_min = 1;
    ack_delay_max = 20;
    for (int s = 0; s < loop_ports; s++)
      for (int i = 0; i < 3 * steps; i++)
        send_write(s, page, 8, 1'b0, 0);
    for (int step = 0; step < steps; step++) begin
      wait_cycles(60 + 7 * step);
      case (step % 4)
        0: set_window(6, page - 44'h1, page + 44'h1);
        1: set_window(4, page, page);
        2: set_enable(4, 1'b0);
        default: begin
          set_window(6, page + 44'h1, page + 44'h2);
          set_enable(4, 1'b1);
          set_window(4, page + 44'h3, page);
        end
      endcase
    end
    release_acks();
    finish_run();
  endtask

  task automatic reset_access();
    logic [7:0] acked = '0;
    // each interface is used in the first cycle after the reset ends
    for (int s = 0; s < loop_ports; s++)
      send_tlp(s, FMT_3DW, TYPE_MEMORY, 1'b0, 1, host_page(), 0, 0);
    for (int d = 0; d < loop_ports; d++)
      if (d == 0 || chance(50)) begin
        ack_due[d].push_back(reset_high_edge + 3);
        ack_src[d].push_back($urandom_range(0, PORTS - 1));
        acked[d] = 1'b1;
      end
    cfg_read(8'h00);
    for (int s = 0; s < loop_ports; s++)
      first_transfer[s] = -1;
    wait_drain(500);
    for (int s = 0; s < loop_ports; s++)
      if (first_transfer[s] != reset_high_edge + 3)
        $display("note: ingress%0d first beat taken %0d cycles after the reset was sampled high", s,
                 first_transfer[s] - reset_high_edge);
    wait_cycles(FLAG_SETTLE + 4);
    if (ack_flags != acked)
      fail($sformatf("ack flags %h after reset, expected %h", ack_flags, acked));
    cfg_read(ACK_ERROR);
    cfg_read(FRAMING_ERROR);
    cfg_write(ACK_ERROR, 32'hFF);
    cfg_read(ACK_ERROR);
    wait_drain(500);
  endtask

  task automatic random_traffic(int count);
    for (int s = 0; s < loop_ports; s++)
      for (int i = 0; i < count; i++)
        if (chance(60))
          send_write(s, peer_page(($urandom_range(1, PORTS - 1) + s) % PORTS), $urandom_range(1, 64), chance(20), 20);
        else
          random_tlp(s, 20, 0);
  endtask

  task automatic test_reset();
    int rounds = 4;
    int cases = 2;
    // mid-traffic resets at the minimum length
    for (int round = 0; round < rounds; round++) begin
      setup_standard();
      for (int p = 0; p < loop_ports; p++) begin
        egress_ready_pct[p] = $urandom_range(40, 100);
        host_ready_pct[p] = $urandom_range(40, 100);
      end
      ack_delay_min = 10;
      ack_delay_max = 60;
      random_traffic(40);
      wait_cycles($urandom_range(200, 700));
      if (round == rounds - 1) begin
        apply_reset(16, 1'b1);
        wait_cycles(1);
      end
      apply_reset(16, 1'b1);
      set_readies(100);
      reset_access();
    end

    // reset alone, then back to back
    wait_cycles(30);
    apply_reset(16, 1'b0);
    reset_access();
    apply_reset(16, 1'b1);
    apply_reset(16, 1'b1);
    reset_access();

    // a configuration write cut by the reset
    cfg_q.push_back({1'b1, 23'h0, 8'h00});
    wait_cycles(10);
    apply_reset(16, 1'b0);
    reset_access();

    // an ack just before the reset must not clear a write sent after it
    for (int j = 0; j < cases; j++) begin
      int due;
      setup_standard();
      wait_drain(500);
      ack_delay_min = 35;
      ack_delay_max = 35;
      send_write(0, peer_page(2), 4, 1'b0, 0);
      while (ack_due[2].size() == 0)
        wait_cycles(1);
      due = ack_due[2][0];
      while (cycle < due + j - 1)
        wait_cycles(1);
      apply_reset(16, 1'b0);
      setup_standard();
      wait_drain(500);
      ack_hold[2][0] = 1'b1;
      send_write(0, peer_page(2), 4, 1'b0, 0);
      send_write(0, host_page(), 16, 1'b0, 0);
      wait_cycles(150);
      if (appeared[0][HOST] != 0)
        fail("a host write passed its source's unacked write after a reset");
      release_acks();
      wait_drain(500);
    end

    // traffic after all of it
    setup_standard();
    set_readies(70);
    ack_delay_min = 1;
    ack_delay_max = 50;
    random_traffic(40);
    finish_run();
  endtask

  task automatic send_bad(int s, int bad_case);
    logic [43:0] page;
    int burst = 80;
    page = peer_page((s + 1 + bad_case) % PORTS);
    case (bad_case)
      // more beats than the staging rows at any depth, so a beat that keeps its row stalls the port
      0: for (int k = 0; k < burst; k++)
           push_beat(s, random_beat(), 1'b0, chance(50), 0);
      1: send_open(s, page, 5);
      2: send_tlp(s, FMT_3DW_DATA, TYPE_COMPLETION, 1'b0, 72, host_page(), 19, 0);
      3: send_tlp(s, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 72, page, 0, 0);
      4: send_tlp(s, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 16, page, 4, 0);
      5: send_tlp(s, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 16, page, 6, 0);
      6: send_tlp(s, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 0, page, 17, 0);
      default: send_tlp(s, FMT_4DW_DATA, TYPE_MEMORY, 1'b1, 64, page, 17, 0);
    endcase
  endtask

  task automatic test_errors();
    int count = 30;
    int cases = 8;
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 5;
    ack_delay_max = 30;

    // each framing case on every port alone
    for (int c = 0; c < cases; c++) begin
      for (int s = 0; s < loop_ports; s++) begin
        rate_watch[s] = c == 0;
        send_bad(s, c);
        send_write(s, peer_page((s + 2) % PORTS), 4, 1'b0, 0);
      end
      wait_drain(3000);
      wait_cycles(FLAG_SETTLE + 4);
      for (int s = 0; s < loop_ports; s++) begin
        if (rate_watch[s] && stall_count[s] != 0)
          fail($sformatf("ingress%0d stalled %0d cycles in a burst of beats without sop", s, stall_count[s]));
        rate_watch[s] = 1'b0;
      end
      if (framing_flags != 8'hFF)
        fail($sformatf("the bench expected every framing flag after case %0d, has %h", c, framing_flags));
      cfg_read(FRAMING_ERROR);
      cfg_write(FRAMING_ERROR, 32'hFF);
      cfg_read(FRAMING_ERROR);
      wait_drain(500);
    end

    // one framing case on each port, each followed by a good TLP
    push_beat(0, random_beat(), 1'b0, 1'b1, 0);
    push_beat(0, random_beat(), 1'b0, 1'b0, 0);
    push_beat(0, random_beat(), 1'b0, 1'b1, 0);
    send_write(0, peer_page(1), 8, 1'b0, 0);

    send_open(1, peer_page(2), 3);
    send_write(1, peer_page(2), 8, 1'b0, 0);
    send_tlp(1, FMT_3DW, TYPE_MEMORY, 1'b0, 1, host_page(), 0, 0);

    send_tlp(2, FMT_3DW_DATA, TYPE_COMPLETION, 1'b0, 72, host_page(), 19, 0);
    send_tlp(2, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 72, peer_page(3), 0, 0);
    send_write(2, peer_page(3), 2, 1'b0, 0);

    send_tlp(3, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 16, peer_page(4), 4, 0);
    send_tlp(3, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 16, peer_page(4), 6, 0);
    send_write(3, host_page(), 4, 1'b0, 0);

    send_tlp(4, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 0, peer_page(5), 5, 0);
    send_tlp(4, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 0, peer_page(5), 18, 0);
    send_write(4, host_page(), 1, 1'b0, 0);

    send_tlp(5, FMT_4DW_DATA, TYPE_MEMORY, 1'b1, 64, peer_page(6), 17, 0);
    send_tlp(5, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 64, peer_page(6), 18, 0);
    send_write(5, peer_page(6), 64, 1'b1, 0);
    send_write(5, host_page(), 64, 1'b1, 0);

    // a dropped write must not hold its source's next TLP
    send_tlp(6, FMT_4DW_DATA, TYPE_MEMORY, 1'b0, 8, peer_page(7), 2, 0);
    send_tlp(6, FMT_3DW, TYPE_MEMORY, 1'b0, 1, host_page(), 0, 0);
    send_write(6, peer_page(0), 63, 1'b1, 0);

    // 3DW header with a digest on a good write
    send_tlp(7, FMT_3DW_DATA, TYPE_MEMORY, 1'b1, 64, peer_page(1), 0, 0);
    wait_drain(3000);
    wait_cycles(FLAG_SETTLE + 4);

    // read, clear in parts, read again
    if (framing_flags != 8'h7F)
      fail($sformatf("the bench expected framing flags 7F, has %h", framing_flags));
    cfg_read(FRAMING_ERROR);
    cfg_write(FRAMING_ERROR, 32'h0000_0F0F);
    cfg_read(FRAMING_ERROR);
    cfg_write(FRAMING_ERROR, 32'hFFFF_FFF0);
    cfg_read(FRAMING_ERROR);
    wait_drain(500);

    // acks with nothing outstanding
    ack_due[3].push_back(cycle + 2);
    ack_src[3].push_back(1);
    ack_due[6].push_back(cycle + 2);
    ack_src[6].push_back(6);
    ack_due[0].push_back(cycle + 5);
    ack_src[0].push_back(0);
    wait_drain(200);
    wait_cycles(FLAG_SETTLE + 4);
    if (ack_flags != 8'h49)
      fail($sformatf("the bench expected ack flags 49, has %h", ack_flags));
    cfg_read(ACK_ERROR);
    cfg_write(ACK_ERROR, 32'h0000_0008);
    cfg_read(ACK_ERROR);
    cfg_read(FRAMING_ERROR);
    cfg_write(ACK_ERROR, 32'h0000_00FF);
    cfg_read(ACK_ERROR);
    wait_drain(500);

    // the same cases mixed into traffic
    set_readies(60);
    for (int s = 0; s < loop_ports; s++)
      for (int i = 0; i < count; i++)
        random_tlp(s, 10, 30);
    finish_run();
  endtask

  task automatic test_saturate();
    int seen;
    int extra = 7;
    int steps = 10;
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 3;
    ack_delay_max = 20;
    ack_hold[2][0] = 1'b1;
    for (int i = 0; i < COUNT_MAX + extra; i++)
      send_write(0, peer_page(2), $urandom_range(1, 4), 1'b0, 0);
    send_tlp(0, FMT_4DW, TYPE_MEMORY, 1'b0, 1, host_page(), 0, 0);
    send_write(0, peer_page(3), 16, 1'b0, 0);
    for (int i = 0; i < steps; i++) begin
      send_write(1, peer_page(2), 16, 1'b0, 0);
      send_write(1, host_page(), 1, 1'b0, 0);
    end

    // the other source keeps moving while source 0 is held
    wait_cycles(300);
    while (order_q[1].size() > 0 || send_q[1].size() > 0)
      wait_cycles(1);
    wait_cycles(200);
    seen = appeared[0][2];
    if (seen != COUNT_MAX)
      fail($sformatf("source 0 sent %0d writes to peer 2 with acks held, expected %0d", seen, COUNT_MAX));
    if (appeared[0][HOST] != 0 || appeared[0][3] != 0)
      fail("source 0 passed a saturated peer counter");

    // acks return one at a time
    for (int i = 0; i < steps; i++) begin
      int previous;
      previous = appeared[0][2];
      ack_hold[2][0] = 1'b0;
      wait_cycles(1);
      ack_hold[2][0] = 1'b1;
      wait_cycles(40);
      if (i < extra && appeared[0][2] != previous + 1)
        fail($sformatf("one ack let %0d more writes through, expected 1", appeared[0][2] - previous));
    end
    release_acks();
    finish_run();
  endtask

  task automatic test_rate();
    int sizes [3] = '{64, 16, 8};
    int count = 36;
    int sources = 4;

    // one source into one peer, sizes 17, 5 and 3 beats back to back
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 20;
    ack_delay_max = 20;
    for (int i = 0; i < count; i++)
      send_write(0, peer_page(5), sizes[i % 3], 1'b0, 0);
    rate_watch[0] = 1'b1;
    wait_drain(3000);
    rate_watch[0] = 1'b0;
    $display("rate: source 0 odd sizes, %0d beats, %0d stalls", rate_beats[0], stall_count[0]);
    if (stall_count[0] != 0)
      fail($sformatf("ingress0 stalled %0d cycles in a %0d-beat stream of odd-length writes", stall_count[0], rate_beats[0]));

    // line rate of 17-beat peer writes and of host TLPs
    for (int i = 0; i < 2 * count / 3; i++)
      send_write(1, peer_page(6), 64, 1'b0, 0);
    for (int i = 0; i < count; i++)
      send_write(2, host_page(), sizes[i % 3], 1'b0, 0);
    rate_watch[1] = 1'b1;
    rate_watch[2] = 1'b1;
    wait_drain(3000);
    rate_watch[1] = 1'b0;
    rate_watch[2] = 1'b0;
    for (int s = 1; s <= 2; s++) begin
      $display("rate: source %0d, %0d beats, %0d stalls", s, rate_beats[s], stall_count[s]);
      if (stall_count[s] != 0)
        fail($sformatf("ingress%0d stalled %0d cycles in a %0d-beat stream", s, stall_count[s], rate_beats[s]));
    end

    // four sources into one peer
    for (int s = 1; s <= sources; s++)
      for (int i = 0; i < count / 3; i++)
        send_write(s, peer_page(6), sizes[(i + s) % 3], 1'b0, 0);
    egress_watch[6] = 1'b1;
    wait_drain(3000);
    egress_watch[6] = 1'b0;
    $display("rate: egress6 %0d beats in %0d cycles", egress_beats[6], egress_last[6] - egress_first[6] + 1);
    if (egress_last[6] - egress_first[6] + 1 - egress_beats[6] > 4)
      fail($sformatf("egress6 idled %0d cycles with writes waiting", egress_last[6] - egress_first[6] + 1 - egress_beats[6]));
    finish_run();
  endtask

  task automatic send_flag(int s);
    send_tlp(s, FMT_3DW, TYPE_MEMORY, 1'b0, 1, host_page(), 0, 0);
  endtask

  task automatic expect_ack_flags(logic [7:0] value);
    wait_drain(2000);
    wait_cycles(FLAG_SETTLE + 4);
    if (ack_flags != value)
      fail($sformatf("ack flags %h after the stray acks, expected %h", ack_flags, value));
    cfg_read(ACK_ERROR);
    cfg_write(ACK_ERROR, 32'hFF);
    wait_drain(500);
  endtask

  task automatic test_ordering();
    int variants = 2;
    int writes = 8;
    int low;
    int start;
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 40;
    ack_delay_max = 40;

    // stray ack before any traffic
    ack_due[2].push_back(cycle + 2);
    ack_src[2].push_back(0);
    expect_ack_flags(8'h04);
    send_write(0, peer_page(2), 4, 1'b0, 0);
    send_flag(0);
    expect_ack_flags(8'h00);

    // stray ack in the cycle the header beat is taken
    stray_port = 2;
    send_write(0, peer_page(2), 4, 1'b0, 0);
    wait_until_idle(0, 500);
    if (frame_start[0] != stray_cycle)
      fail($sformatf("stray ack at cycle %0d, header beat taken at cycle %0d", stray_cycle, frame_start[0]));
    send_flag(0);
    expect_ack_flags(8'h04);

    // grant held off by a full queue, then a host TLP or a write to another peer
    for (int v = 0; v < variants; v++) begin
      egress_ready_pct[1] = 0;
      for (int i = 0; i < writes; i++)
        send_write(2, peer_page(1), 60, 1'b0, 0);
      wait_until_idle(2, 1000);
      wait_cycles(20);
      low = appeared[0][HOST] + appeared[0][3];
      send_write(0, peer_page(1), 4, 1'b0, 0);
      if (v == 0)
        send_flag(0);
      else
        send_write(0, peer_page(3), 4, 1'b0, 0);
      wait_cycles(200);
      if (appeared[0][HOST] + appeared[0][3] != low)
        fail("source 0 passed its write held behind a full queue");
      measure_release = v == 0;
      egress_ready_pct[1] = 100;
      wait_drain(3000);
      measure_release = 1'b0;
    end

    // host counter kept below its limit by staging
    host_ready_pct[0] = 0;
    start = accepted_count;
    for (int i = 0; i < writes * writes; i++)
      send_flag(0);
    low = 0;
    for (int i = 0; i < 2000 && low < 50; i++) begin
      wait_cycles(1);
      low = ingress_ready[0] ? 0 : low + 1;
    end
    if (low < 50)
      fail("ingress0 kept taking host TLPs with host0 not ready");
    if (accepted_count - start >= COUNT_MAX)
      fail($sformatf("ingress0 took %0d host TLPs with host0 not ready", accepted_count - start));
    send_q[0].delete();
    send_write(0, peer_page(1), 4, 1'b0, 0);
    host_ready_pct[0] = 100;
    wait_drain(2000);

    // a release in the cycle an ack is counted
    send_write(0, peer_page(1), 4, 1'b0, 0);
    send_write(0, peer_page(2), 4, 1'b0, 0);
    send_flag(0);
    measure_release = 1'b1;
    wait_drain(1000);
    measure_release = 1'b0;

    // owed ack dropped by a reset, acks during it, and one right after it
    for (int v = 0; v < variants; v++) begin
      send_write(0, peer_page(1), 4, 1'b0, 0);
      while (ack_due[1].size() == 0)
        wait_cycles(1);
      wait_cycles(10);
      rst_n = 1'b0;
      wait_cycles(1);
      ack_due[1].push_back(cycle + 4);
      ack_src[1].push_back(0);
      ack_due[1].push_back(cycle + 17);
      ack_src[1].push_back(0);
      wait_cycles(15);
      rst_n = 1'b1;
      wait_cycles(1);
      if (v == 1) begin
        ack_due[1].push_back(reset_high_edge + 3);
        ack_src[1].push_back(0);
      end
      setup_standard();
      expect_ack_flags(v == 1 ? 8'h02 : 8'h00);
      send_write(0, peer_page(1), 4, 1'b0, 0);
      send_flag(0);
      expect_ack_flags(8'h00);
    end

    $display("FIGURE release_cycles %0d", release_worst);
    if (release_count != 2)
      fail($sformatf("%0d releases measured, expected 2", release_count));
    if (release_worst > 5)
      fail($sformatf("ack to host beat takes %0d cycles, limit 5", release_worst));
    finish_run();
  endtask

  task automatic test_queue();
    int rounds = 12;
    int positions = 5;
    setup_standard();
    wait_drain(1000);
    ack_delay_min = 10;
    ack_delay_max = 40;

    // grant held off by a full queue, then a flag write to host
    egress_ready_pct[2] = 0;
    for (int s = 1; s < loop_ports; s++)
      if (s != 2)
        for (int i = 0; i < rounds / 6; i++)
          send_write(s, peer_page(2), 64, 1'b0, 0);
    wait_cycles(200);
    send_write(0, peer_page(2), 4, 1'b0, 0);
    send_write(0, host_page(), 16, 1'b0, 0);
    wait_cycles(200);
    if (appeared[0][HOST] != 0)
      fail("the host write of source 0 left before its write to peer 2");
    egress_ready_pct[2] = 100;
    wait_drain(3000);

    // mixed sizes contend for one peer
    wait_bound = 320;
    for (int i = 0; i < rounds; i++) begin
      send_write(0, peer_page(2), 64, 1'b0, 0);
      for (int s = 1; s < loop_ports; s++)
        if (s != 2)
          send_write(s, peer_page(2), 32, 1'b0, 0);
    end
    wait_drain(6000);
    $display("contention: longest wait %0d cycles", wait_worst);
    wait_bound = 0;

    // the ring exactly full with the read position on either half
    for (int k = 1; k <= positions; k++) begin
      egress_stop_after[2] = k;
      send_write(0, peer_page(2), 16, 1'b0, 0);
      wait_cycles(60);
      for (int s = 1; s < loop_ports; s++)
        if (s != 2)
          send_write(s, peer_page(2), 64, 1'b0, 0);
      send_write(k % 2 == 1 ? 1 : 6, peer_page(2), 64, 1'b0, 0);
      send_write(k % 2 == 1 ? 3 : 7, peer_page(2), 32, 1'b0, 0);
      wait_cycles(300);
      egress_ready_pct[2] = 100;
      wait_drain(3000);
    end

    // all 16 descriptors held: two-beat writes to a stopped peer, the first two from source 1 and the rest from
    // other sources, so that the descriptor under the read position belongs to source 1 while later packets of
    // other sources arrive and wait for a descriptor; every beat must still show its own source
    egress_ready_pct[2] = 0;
    for (int i = 0; i < 2; i++)
      send_write(1, peer_page(2), 1, 1'b0, 0);
    wait_cycles(60);
    for (int i = 0; i < 3; i++)
      for (int s = 0; s < loop_ports; s++)
        if (s != 1 && s != 2)
          send_write(s, peer_page(2), 1, 1'b0, 0);
    wait_cycles(300);
    egress_ready_pct[2] = 100;
    wait_drain(3000);
    finish_run();
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 12000;
      "random": watchdog_cycles = 60000;
      default: watchdog_cycles = 30000;
    endcase
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(2);
    case (test_name)
      "workload": test_workload();
      "release": test_release();
      "random": test_random();
      "config": test_config();
      "reset": test_reset();
      "errors": test_errors();
      "saturate": test_saturate();
      "rate": test_rate();
      "queue": test_queue();
      "ordering": test_ordering();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
