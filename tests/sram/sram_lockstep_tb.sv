// ----------------------------------------------------------------------------
// sram_lockstep_tb.sv  Own SRAM models against the kit's, in lockstep
// ----------------------------------------------------------------------------

// Both models of one macro type see the same pins. The kit's model is
// compiled from a copy whose wrapper is renamed with the prefix kit_.
module sram_lockstep_tb #(
  parameter int PORTS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD         = 10.0;
  localparam int  WORDS          = 1024;
  localparam int  SHOWN_MISMATCH = 20;

  typedef struct packed {
    logic        clock_on;
    logic        bist_clock_on;
    logic        men;
    logic        wen;
    logic        ren;
    logic [9:0]  addr;
    logic [31:0] din;
    logic        dly;
    logic [31:0] bm;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } pins_t;

  // Pins as the selected port of the macro sees them
  typedef struct packed {
    logic        clock_on;
    logic        men;
    logic        wen;
    logic        ren;
    logic [9:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } access_t;

  typedef enum int {
    BOTH_ACTIVE,
    READ_WRITE_ONE_WORD,
    WRITE_THROUGH,
    MASKED_WRITE,
    MEN_LOW,
    BIST_SWITCH,
    BIST_ACCESS,
    CLOCK_GATED,
    UNKNOWN_INPUT,
    COLLISION_AVOIDED,
    EVENT_COUNT
  } event_t;

  logic        clock;
  pins_t       pins [2];
  logic [31:0] own_dout [2];
  logic [31:0] kit_dout [2];

  string       phase;
  int          cycles;
  int          compares;
  int          mismatches;
  int          mismatch_bits;
  int          unknown_bits;
  int          events [EVENT_COUNT];
  logic [9:0]  hot_base;

  initial clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  // ==========================================================================
  // Models
  // ==========================================================================

  if (PORTS == 2) begin : g_two_port
    wire        A_CLK       = clock & pins[0].clock_on;
    wire        A_MEN       = pins[0].men;
    wire        A_WEN       = pins[0].wen;
    wire        A_REN       = pins[0].ren;
    wire [9:0]  A_ADDR      = pins[0].addr;
    wire [31:0] A_DIN       = pins[0].din;
    wire        A_DLY       = pins[0].dly;
    wire [31:0] A_BM        = pins[0].bm;
    wire        A_BIST_CLK  = clock & pins[0].bist_clock_on;
    wire        A_BIST_EN   = pins[0].bist_en;
    wire        A_BIST_MEN  = pins[0].bist_men;
    wire        A_BIST_WEN  = pins[0].bist_wen;
    wire        A_BIST_REN  = pins[0].bist_ren;
    wire [9:0]  A_BIST_ADDR = pins[0].bist_addr;
    wire [31:0] A_BIST_DIN  = pins[0].bist_din;
    wire [31:0] A_BIST_BM   = pins[0].bist_bm;
    wire        B_CLK       = clock & pins[1].clock_on;
    wire        B_MEN       = pins[1].men;
    wire        B_WEN       = pins[1].wen;
    wire        B_REN       = pins[1].ren;
    wire [9:0]  B_ADDR      = pins[1].addr;
    wire [31:0] B_DIN       = pins[1].din;
    wire        B_DLY       = pins[1].dly;
    wire [31:0] B_BM        = pins[1].bm;
    wire        B_BIST_CLK  = clock & pins[1].bist_clock_on;
    wire        B_BIST_EN   = pins[1].bist_en;
    wire        B_BIST_MEN  = pins[1].bist_men;
    wire        B_BIST_WEN  = pins[1].bist_wen;
    wire        B_BIST_REN  = pins[1].bist_ren;
    wire [9:0]  B_BIST_ADDR = pins[1].bist_addr;
    wire [31:0] B_BIST_DIN  = pins[1].bist_din;
    wire [31:0] B_BIST_BM   = pins[1].bist_bm;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_own (
      .A_DOUT (own_dout[0]),
      .B_DOUT (own_dout[1]),
      .*
    );

    kit_RM_IHPSG13_2P_1024x32_c2_bm_bist u_kit (
      .A_DOUT (kit_dout[0]),
      .B_DOUT (kit_dout[1]),
      .*
    );
  end else begin : g_one_port
    wire        A_CLK       = clock & pins[0].clock_on;
    wire        A_MEN       = pins[0].men;
    wire        A_WEN       = pins[0].wen;
    wire        A_REN       = pins[0].ren;
    wire [9:0]  A_ADDR      = pins[0].addr;
    wire [31:0] A_DIN       = pins[0].din;
    wire        A_DLY       = pins[0].dly;
    wire [31:0] A_BM        = pins[0].bm;
    wire        A_BIST_CLK  = clock & pins[0].bist_clock_on;
    wire        A_BIST_EN   = pins[0].bist_en;
    wire        A_BIST_MEN  = pins[0].bist_men;
    wire        A_BIST_WEN  = pins[0].bist_wen;
    wire        A_BIST_REN  = pins[0].bist_ren;
    wire [9:0]  A_BIST_ADDR = pins[0].bist_addr;
    wire [31:0] A_BIST_DIN  = pins[0].bist_din;
    wire [31:0] A_BIST_BM   = pins[0].bist_bm;

    RM_IHPSG13_1P_1024x32_c2_bm_bist u_own (
      .A_DOUT (own_dout[0]),
      .*
    );

    kit_RM_IHPSG13_1P_1024x32_c2_bm_bist u_kit (
      .A_DOUT (kit_dout[0]),
      .*
    );

    assign own_dout[1] = '0;
    assign kit_dout[1] = '0;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Outputs are compared a quarter period after each clock edge, well
  // away from the falling edge at which the stimulus changes
  always @(clock) begin
    #(PERIOD / 4);
    for (int port = 0; port < PORTS; port++)
      compare(port);
  end

  task automatic compare(input int port);
    logic [31:0] own;
    logic [31:0] kit;
    int          different;
    own = own_dout[port];
    kit = kit_dout[port];
    compares++;
    if (own === kit) begin
      if ($isunknown(own))
        unknown_bits += $countbits(own, 1'bx, 1'bz);
      return;
    end
    different = 0;
    for (int i = 0; i < 32; i++) begin
      if (own[i] !== kit[i])
        different++;
      else if (own[i] === 1'bx || own[i] === 1'bz)
        unknown_bits++;
    end
    mismatches++;
    mismatch_bits += different;
    if (mismatches <= SHOWN_MISMATCH)
      $display("MISMATCH %0.1f ns cycle %0d port %s (%s): own %h, kit %h",
               $realtime, cycles, port == 0 ? "A" : "B", phase, own, kit);
  endtask

  // ==========================================================================
  // Pin helpers
  // ==========================================================================

  function automatic pins_t idle_pins();
    pins_t pin;
    pin               = '0;
    pin.clock_on      = 1'b1;
    pin.bist_clock_on = 1'b1;
    pin.dly           = 1'b1;
    pin.bm            = '1;
    pin.bist_bm       = '1;
    return pin;
  endfunction

  function automatic access_t selected(input pins_t pin);
    access_t access;
    access.clock_on = (pin.bist_en == 1'b1) ? pin.bist_clock_on : pin.clock_on;
    access.men      = (pin.bist_en == 1'b1) ? pin.bist_men      : pin.men;
    access.wen      = (pin.bist_en == 1'b1) ? pin.bist_wen      : pin.wen;
    access.ren      = (pin.bist_en == 1'b1) ? pin.bist_ren      : pin.ren;
    access.addr     = (pin.bist_en == 1'b1) ? pin.bist_addr     : pin.addr;
    access.din      = (pin.bist_en == 1'b1) ? pin.bist_din      : pin.din;
    access.bm       = (pin.bist_en == 1'b1) ? pin.bist_bm       : pin.bm;
    return access;
  endfunction

  // Functional or BIST pins of one port for one access
  task automatic set_access(input int port, input bit bist, input logic men, input logic wen,
                            input logic ren, input logic [9:0] addr, input logic [31:0] din,
                            input logic [31:0] bm);
    if (bist) begin
      pins[port].bist_men  = men;
      pins[port].bist_wen  = wen;
      pins[port].bist_ren  = ren;
      pins[port].bist_addr = addr;
      pins[port].bist_din  = din;
      pins[port].bist_bm   = bm;
    end else begin
      pins[port].men  = men;
      pins[port].wen  = wen;
      pins[port].ren  = ren;
      pins[port].addr = addr;
      pins[port].din  = din;
      pins[port].bm   = bm;
    end
  endtask

  task automatic write_word(input int port, input bit bist, input logic [9:0] addr,
                            input logic [31:0] din, input logic [31:0] bm, input bit read_back);
    set_access(port, bist, 1'b1, 1'b1, read_back, addr, din, bm);
  endtask

  task automatic read_word(input int port, input bit bist, input logic [9:0] addr);
    set_access(port, bist, 1'b1, 1'b0, 1'b1, addr, $urandom, $urandom);
  endtask

  task automatic idle_port(input int port);
    set_access(port, 1'b0, 1'b0, 1'b0, 1'b0, $urandom, $urandom, $urandom);
    set_access(port, 1'b1, 1'b0, 1'b0, 1'b0, $urandom, $urandom, $urandom);
  endtask

  function automatic logic [31:0] pattern(input int addr, input int salt);
    return 32'(addr + 1) * 32'h9E37_79B9 ^ 32'(salt) * 32'h85EB_CA6B;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // Writes of both ports to one word in one edge are left out, because
  // the macro does not define them and two models may order them freely
  task automatic avoid_write_collision();
    access_t a;
    access_t b;
    a = selected(pins[0]);
    b = selected(pins[1]);
    if (a.clock_on !== 1'b0 && b.clock_on !== 1'b0 && a.men === 1'b1 && a.wen === 1'b1 &&
        b.men === 1'b1 && b.wen === 1'b1 && !$isunknown(a.addr) && !$isunknown(b.addr) &&
        a.addr == b.addr) begin
      pins[1].wen      = 1'b0;
      pins[1].bist_wen = 1'b0;
      events[COLLISION_AVOIDED]++;
    end
  endtask

  function automatic bit writes(input access_t access);
    return access.clock_on === 1'b1 && access.men === 1'b1 && access.wen === 1'b1;
  endfunction

  function automatic bit reads(input access_t access);
    return access.clock_on === 1'b1 && access.men === 1'b1 && access.ren === 1'b1;
  endfunction

  task automatic count_events();
    access_t access [2];
    for (int port = 0; port < PORTS; port++) begin
      access[port] = selected(pins[port]);
      if (writes(access[port]) && access[port].ren === 1'b1)
        events[WRITE_THROUGH]++;
      if (writes(access[port]) && access[port].bm !== '1)
        events[MASKED_WRITE]++;
      if (access[port].men === 1'b0 && (access[port].wen === 1'b1 || access[port].ren === 1'b1))
        events[MEN_LOW]++;
      if (pins[port].bist_en === 1'b1 && access[port].men === 1'b1)
        events[BIST_ACCESS]++;
      if (pins[port].clock_on === 1'b0 || pins[port].bist_clock_on === 1'b0)
        events[CLOCK_GATED]++;
      if ($isunknown(pins[port]))
        events[UNKNOWN_INPUT]++;
    end
    if (PORTS == 2) begin
      if ((writes(access[0]) || reads(access[0])) && (writes(access[1]) || reads(access[1])))
        events[BOTH_ACTIVE]++;
      for (int port = 0; port < 2; port++)
        if (writes(access[port]) && reads(access[1 - port]) && access[1 - port].wen === 1'b0 &&
            access[0].addr === access[1].addr && !$isunknown(access[0].addr))
          events[READ_WRITE_ONE_WORD]++;
    end
  endtask

  pins_t last [2];

  // Stimulus set since the last falling edge is held for one cycle
  task automatic tick();
    if (PORTS == 2)
      avoid_write_collision();
    count_events();
    for (int port = 0; port < PORTS; port++)
      if (pins[port].bist_en !== last[port].bist_en)
        events[BIST_SWITCH]++;
    last = pins;
    cycles++;
    @(negedge clock);
  endtask

  // ==========================================================================
  // Random stimulus
  // ==========================================================================

  function automatic logic [31:0] random_mask();
    logic [3:0] lanes;
    lanes = 4'($urandom);
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return '1;
      4, 5:       return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
      6, 7:       return $urandom;
      8:          return '0;
      default:    return 32'h1 << $urandom_range(0, 31);
    endcase
  endfunction

  // Half of the accesses go to eight hot words, so that both ports and
  // successive cycles meet on one address often
  function automatic logic [9:0] random_address();
    if ($urandom_range(0, 1) == 0)
      return hot_base + 10'($urandom_range(0, 7));
    return 10'($urandom_range(0, WORDS - 1));
  endfunction

  task automatic random_access(input int port, input bit bist);
    logic [9:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
    addr = random_address();
    din  = $urandom;
    bm   = random_mask();
    case ($urandom_range(0, 19))
      0, 1:                   set_access(port, bist, 1'b1, 1'b0, 1'b0, addr, din, bm);
      2, 3, 4, 5, 6, 7, 8:    set_access(port, bist, 1'b1, 1'b0, 1'b1, addr, din, bm);
      9, 10, 11, 12, 13, 14:  set_access(port, bist, 1'b1, 1'b1, 1'b0, addr, din, bm);
      15, 16, 17:             set_access(port, bist, 1'b1, 1'b1, 1'b1, addr, din, bm);
      default:                set_access(port, bist, 1'b0, 1'($urandom), 1'($urandom), addr, din, bm);
    endcase
  endtask

  // Some bits of a value made unknown, X or Z
  function automatic logic [31:0] blur(input logic [31:0] value);
    logic [31:0] unknown;
    logic        level;
    if ($urandom_range(0, 7) != 0)
      return value;
    unknown = $urandom & $urandom;
    unknown = (unknown == '0) ? 32'h1 << $urandom_range(0, 31) : unknown;
    level   = ($urandom_range(0, 1) == 0) ? 1'bx : 1'bz;
    for (int i = 0; i < 32; i++)
      if (unknown[i])
        value[i] = level;
    return value;
  endfunction

  task automatic blur_pins(input int port);
    pins[port].men       = blur(32'(pins[port].men));
    pins[port].wen       = blur(32'(pins[port].wen));
    pins[port].ren       = blur(32'(pins[port].ren));
    pins[port].addr      = blur(32'(pins[port].addr));
    pins[port].din       = blur(pins[port].din);
    pins[port].dly       = blur(32'(pins[port].dly));
    pins[port].bm        = blur(pins[port].bm);
    pins[port].bist_en   = blur(32'(pins[port].bist_en));
    pins[port].bist_men  = blur(32'(pins[port].bist_men));
    pins[port].bist_wen  = blur(32'(pins[port].bist_wen));
    pins[port].bist_ren  = blur(32'(pins[port].bist_ren));
    pins[port].bist_addr = blur(32'(pins[port].bist_addr));
    pins[port].bist_din  = blur(pins[port].bist_din);
    pins[port].bist_bm   = blur(pins[port].bist_bm);
  endtask

  // Every pin of every port random. BIST_EN is a state that flips now
  // and then, and each clock misses an edge now and then.
  task automatic random_traffic(input int count, input bit unknowns);
    logic bist_state [2];
    for (int port = 0; port < PORTS; port++)
      bist_state[port] = 1'b0;
    for (int cycle = 0; cycle < count; cycle++) begin
      if ($urandom_range(0, 255) == 0)
        hot_base = 10'($urandom);
      for (int port = 0; port < PORTS; port++) begin
        if ($urandom_range(0, 63) == 0)
          bist_state[port] = ~bist_state[port];
        random_access(port, 1'b0);
        random_access(port, 1'b1);
        pins[port].bist_en       = bist_state[port];
        pins[port].dly           = 1'($urandom);
        pins[port].clock_on      = ($urandom_range(0, 31) != 0);
        pins[port].bist_clock_on = ($urandom_range(0, 31) != 0);
        if (unknowns)
          blur_pins(port);
      end
      tick();
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Port B of the two-port macro is the write port of the design
  function automatic int write_port();
    return PORTS - 1;
  endfunction

  task automatic all_idle();
    for (int port = 0; port < 2; port++)
      pins[port] = idle_pins();
  endtask

  task automatic fill(input int salt);
    phase = $sformatf("fill %0d", salt);
    all_idle();
    for (int addr = 0; addr < WORDS; addr++) begin
      write_word(write_port(), 1'b0, 10'(addr), pattern(addr, salt), '1, 1'b0);
      tick();
    end
    all_idle();
  endtask

  task automatic read_sweep(input bit bist);
    phase = bist ? "read sweep through the BIST pins" : "read sweep";
    all_idle();
    for (int addr = 0; addr < WORDS; addr++) begin
      for (int port = 0; port < PORTS; port++) begin
        pins[port].bist_en = bist;
        read_word(port, bist, 10'(port == 0 ? addr : WORDS - 1 - addr));
      end
      tick();
    end
    all_idle();
    tick();
  endtask

  task automatic both_ports_active();
    logic [9:0] addr;
    phase = "both ports active";
    all_idle();
    for (int cycle = 0; cycle < 512; cycle++) begin
      addr = 10'($urandom);
      case (cycle / 128)
        0: begin
          read_word(0, 1'b0, addr);
          write_word(1, 1'b0, addr + 10'd1, $urandom, '1, 1'b0);
        end
        1: begin
          write_word(0, 1'b0, addr, $urandom, '1, 1'b0);
          read_word(1, 1'b0, addr + 10'd3);
        end
        2: begin
          read_word(0, 1'b0, addr);
          read_word(1, 1'b0, ~addr);
        end
        default: begin
          write_word(0, 1'b0, addr, $urandom, random_mask(), 1'($urandom));
          write_word(1, 1'b0, ~addr, $urandom, random_mask(), 1'($urandom));
        end
      endcase
      tick();
    end
    all_idle();
  endtask

  // A write and a read of one word in one cycle: the reader sees the old
  // word, and the next read the new one
  task automatic read_write_one_word();
    logic [9:0] addr;
    phase = "write and read of one word in one cycle";
    all_idle();
    for (int round = 0; round < 3 * 64; round++) begin
      addr = 10'($urandom);
      case (round / 64)
        0: begin
          write_word(1, 1'b0, addr, $urandom, random_mask(), 1'b0);
          read_word(0, 1'b0, addr);
        end
        1: begin
          write_word(0, 1'b0, addr, $urandom, random_mask(), 1'b0);
          read_word(1, 1'b0, addr);
        end
        default: begin
          write_word(0, 1'b0, addr, $urandom, random_mask(), 1'b1);
          read_word(1, 1'b0, addr);
        end
      endcase
      tick();
      all_idle();
      read_word(0, 1'b0, addr);
      read_word(1, 1'b0, addr);
      tick();
    end
    all_idle();
  endtask

  // Write with REN set returns the written word, merged under the mask
  task automatic write_through();
    logic [9:0] addr;
    phase = "write with REN";
    all_idle();
    for (int round = 0; round < 128; round++) begin
      addr = 10'($urandom);
      for (int port = 0; port < PORTS; port++)
        write_word(port, 1'b0, addr ^ 10'(port), $urandom, round < 64 ? '1 : random_mask(), 1'b1);
      tick();
      all_idle();
      tick();
    end
  endtask

  task automatic masks();
    logic [9:0]  addr;
    logic [31:0] mask;
    phase = "byte and bit masks";
    all_idle();
    for (int round = 0; round < 4 + 32 + 64; round++) begin
      addr = 10'($urandom);
      if (round < 4)
        mask = 32'hFF << (8 * round);
      else if (round < 36)
        mask = 32'h1 << (round - 4);
      else
        mask = random_mask();
      for (int port = 0; port < PORTS; port++) begin
        all_idle();
        write_word(port, 1'b0, addr, pattern(addr, round), '1, 1'b0);
        tick();
        all_idle();
        write_word(port, 1'b0, addr, ~pattern(addr, round), mask, 1'b0);
        tick();
        all_idle();
        write_word(port, 1'b0, addr, $urandom, ~mask, round[0]);
        tick();
        all_idle();
        read_word(port, 1'b0, addr);
        tick();
      end
    end
    all_idle();
  endtask

  // MEN low blocks writes and reads, and DOUT holds its word
  task automatic memory_disabled();
    logic [9:0] addr;
    phase = "MEN low";
    all_idle();
    for (int round = 0; round < 64; round++) begin
      addr = 10'($urandom);
      for (int port = 0; port < PORTS; port++)
        read_word(port, 1'b0, addr);
      tick();
      for (int port = 0; port < PORTS; port++)
        set_access(port, 1'b0, 1'b0, 1'b1, 1'($urandom), addr, $urandom, random_mask());
      tick();
      for (int port = 0; port < PORTS; port++)
        set_access(port, 1'b0, 1'b0, 1'($urandom), 1'b1, ~addr, $urandom, random_mask());
      tick();
      for (int port = 0; port < PORTS; port++)
        set_access(port, 1'b0, 1'b1, 1'b0, 1'b0, ~addr, $urandom, random_mask());
      tick();
      for (int port = 0; port < PORTS; port++)
        read_word(port, 1'b0, addr);
      tick();
    end
    all_idle();
  endtask

  // BIST_EN raised and lowered among functional traffic, with the guard
  // cycles that the macro asks for and without them, on every port or
  // on one, with the unused clock stopped or running
  task automatic bist_switch(input bit guard, input logic [1:0] ports, input bit stop_clock);
    phase = $sformatf("BIST_EN switch, guard %0d, ports %b, clock stop %0d", guard, ports, stop_clock);
    for (int step = 0; step < 3; step++) begin
      for (int cycle = 0; cycle < 24; cycle++) begin
        for (int port = 0; port < PORTS; port++) begin
          random_access(port, 1'b0);
          random_access(port, 1'b1);
          pins[port].bist_en = (step == 1) && ports[port];
          if (stop_clock) begin
            pins[port].clock_on      = !pins[port].bist_en;
            pins[port].bist_clock_on = pins[port].bist_en;
          end
          if (guard && (cycle == 0 || cycle == 23) && ports[port]) begin
            pins[port].men      = 1'b0;
            pins[port].bist_men = 1'b0;
          end
        end
        tick();
      end
    end
    all_idle();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int random_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 100000;
    phase    = "start";
    hot_base = '0;
    foreach (events[i])
      events[i] = 0;
    all_idle();
    last = pins;
    tick();

    fill(0);
    read_sweep(1'b0);
    if (PORTS == 2) begin
      both_ports_active();
      read_write_one_word();
    end
    write_through();
    masks();
    memory_disabled();
    for (int guard = 0; guard < 2; guard++)
      for (int stop_clock = 0; stop_clock < 2; stop_clock++) begin
        bist_switch(guard, 2'b11, stop_clock);
        if (PORTS == 2) begin
          bist_switch(guard, 2'b01, stop_clock);
          bist_switch(guard, 2'b10, stop_clock);
        end
      end
    read_sweep(1'b1);

    phase = "random traffic";
    random_traffic(random_cycles / 2, 1'b0);
    phase = "random traffic with unknown inputs";
    random_traffic(random_cycles / 8, 1'b1);
    fill(1);
    phase = "random traffic after unknown inputs";
    random_traffic(random_cycles - random_cycles / 2 - random_cycles / 8, 1'b0);
    read_sweep(1'b0);
    report();
    $finish;
  end

  task automatic report();
    event_t kind;
    string  name;
    int     missing;
    $display("LOCKSTEP %0dP cycles %0d, compares %0d, mismatches %0d (%0d bits), unknown bits matched %0d",
             PORTS, cycles, compares, mismatches, mismatch_bits, unknown_bits);
    missing = 0;
    for (int i = 0; i < EVENT_COUNT; i++) begin
      kind = event_t'(i);
      name = kind.name();
      $display("LOCKSTEP %0dP event %s %0d", PORTS, name, events[i]);
      if (events[i] == 0 && !(PORTS == 1 && kind inside {BOTH_ACTIVE, READ_WRITE_ONE_WORD, COLLISION_AVOIDED})) begin
        $error("case %s never happened", name);
        missing++;
      end
    end
    if (compares == 0)
      $error("no output was compared");
    if (mismatches != 0)
      $error("%0d compares of %0d differ between the models", mismatches, compares);
    if (mismatches == 0 && missing == 0 && compares != 0)
      $display("LOCKSTEP PASS %0dP", PORTS);
    else
      $display("LOCKSTEP FAIL %0dP", PORTS);
  endtask

endmodule
