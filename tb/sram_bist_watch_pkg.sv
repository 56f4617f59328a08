package sram_bist_watch_pkg;

  localparam int WORDS       = 512;
  localparam int ELEMENTS    = 6;
  localparam int OPERATIONS  = 10 * WORDS;   // accesses of one March C- run
  localparam int GUARD_EDGES = 2;            // idle edges beside each BIST_EN change

  // MARCH C-
  // up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  typedef enum int {
    NONE,
    READ_0,
    READ_1,
    WRITE_0,
    WRITE_1
  } operation_e;

  localparam operation_e FIRST  [ELEMENTS] = '{WRITE_0, READ_0, READ_1, READ_0, READ_1, READ_0};
  localparam operation_e SECOND [ELEMENTS] = '{NONE, WRITE_1, WRITE_0, WRITE_1, WRITE_0, NONE};
  localparam bit         DOWN   [ELEMENTS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};

  typedef struct {
    int         element;
    int         address;
    operation_e operation;
  } access_t;

  // PINS OF ONE BIST PORT
  typedef struct packed {
    logic       enable;    // BIST_EN
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] address;
    logic       zeros;     // BIST_DIN all zero
    logic       ones;      // BIST_DIN all one
  } port_pins_t;

  // SRAM RECORDS
  typedef struct {
    string   place;
    bit      two_port;
    bit      enabled;
    bit      lost;          // a wrong access was seen in this run
    int      next;          // index of the next expected access
    int      idle_edges;    // edges since the last access, or since BIST_EN rose
    int      runs;
    realtime rise_time;
    realtime fall_time;
  } sram_t;

  sram_t   srams[$];
  access_t march[$];
  string   messages[$];
  bit      watching = 1'b0;

  function automatic void build_march();
    operation_e steps[2];
    int         address;

    march.delete();
    for (int element = 0; element < ELEMENTS; element++) begin
      steps = '{FIRST[element], SECOND[element]};
      for (int position = 0; position < WORDS; position++) begin
        address = DOWN[element] ? WORDS - 1 - position : position;
        foreach (steps[step])
          if (steps[step] != NONE)
            march.push_back('{element, address, steps[step]});
      end
    end
  endfunction

  function automatic string operation_name(operation_e operation);
    case (operation)
      READ_0:  return "r0";
      READ_1:  return "r1";
      WRITE_0: return "w0";
      WRITE_1: return "w1";
      default: return "none";
    endcase
  endfunction

  function automatic void complain(int place, string message);
    messages.push_back($sformatf("%s: %s", srams[place].place, message));
    srams[place].lost = 1'b1;
  endfunction

  // Called by each SRAM model at elaboration
  function automatic int enrol(string place, bit two_port);
    sram_t sram;

    if (march.size() == 0)
      build_march();
    sram.place    = place;
    sram.two_port = two_port;
    srams.push_back(sram);
    return srams.size() - 1;
  endfunction

  function automatic void watch_start();
    foreach (srams[place]) begin
      srams[place].enabled   = 1'b0;
      srams[place].lost      = 1'b0;
      srams[place].next      = 0;
      srams[place].runs      = 0;
      srams[place].rise_time = 0.0;
      srams[place].fall_time = 0.0;
    end
    messages.delete();
    watching = 1'b1;
  endfunction

  // ACCESS CHECK
  // Called at every BIST clock edge with the pins as the SRAM samples them. Port A writes and port B
  // reads in a two-port SRAM. A single-port SRAM passes its one port as a and zeros as b.
  function automatic void bist_edge(int place, port_pins_t a, port_pins_t b, realtime now);
    bit         write;
    logic [8:0] address;
    string      seen;
    string      wanted;
    access_t    expected;

    if (!watching)
      return;

    // Enable changes
    if (a.enable && !srams[place].enabled) begin
      srams[place].enabled    = 1'b1;
      srams[place].lost       = 1'b0;
      srams[place].next       = 0;
      srams[place].idle_edges = 0;
      srams[place].rise_time  = now;
    end else if (!a.enable && srams[place].enabled) begin
      srams[place].enabled   = 1'b0;
      srams[place].fall_time = now;
      if (srams[place].lost)
        return;
      if (srams[place].next != OPERATIONS)
        complain(place, $sformatf("BIST_EN fell after %0d of %0d accesses", srams[place].next, OPERATIONS));
      else if (srams[place].idle_edges < GUARD_EDGES)
        complain(place, $sformatf("BIST_EN fell %0d edges after the last access", srams[place].idle_edges));
      else
        srams[place].runs++;
      return;
    end
    if (srams[place].two_port && a.enable != b.enable && !srams[place].lost)
      complain(place, $sformatf("A_BIST_EN %b and B_BIST_EN %b differ", a.enable, b.enable));
    if (!a.enable || srams[place].lost)
      return;

    // Operation on the pins
    if (!a.men && !b.men) begin
      srams[place].idle_edges++;
      return;
    end
    write   = a.men && a.wen;
    address = b.men ? b.address : a.address;
    if (!write)
      seen = "a read";
    else if (a.ones)
      seen = "w1";
    else if (a.zeros)
      seen = "w0";
    else
      seen = "a mixed word";
    if (a.men && b.men)
      complain(place, "both ports accessed at one edge");
    else if (srams[place].two_port && (b.men ? (b.wen || !b.ren) : (a.ren || !a.wen)))
      complain(place, $sformatf("port %s accessed with WEN %b and REN %b", b.men ? "B" : "A",
                                b.men ? b.wen : a.wen, b.men ? b.ren : a.ren));
    else if (!srams[place].two_port && a.wen == a.ren)
      complain(place, $sformatf("accessed with WEN %b and REN %b", a.wen, a.ren));
    if (srams[place].lost)
      return;

    // Place in the sequence
    if (srams[place].next == OPERATIONS) begin
      complain(place, $sformatf("access beyond the %0d of March C-", OPERATIONS));
      return;
    end
    expected = march[srams[place].next];
    wanted   = operation_name(expected.operation);
    if (expected.operation inside {READ_0, READ_1})
      wanted = "a read";
    if (srams[place].next == 0 && srams[place].idle_edges < GUARD_EDGES)
      complain(place, $sformatf("first access %0d edges after BIST_EN rose", srams[place].idle_edges));
    else if (srams[place].next != 0 && srams[place].idle_edges != 1)
      complain(place, $sformatf("access %0d came %0d edges after the one before, not 2",
                                srams[place].next, srams[place].idle_edges + 1));
    else if (address != expected.address)
      complain(place, $sformatf("access %0d (element %0d, %s) at address %0d, expected %0d", srams[place].next,
                                expected.element, operation_name(expected.operation), address, expected.address));
    else if (seen != wanted)
      complain(place, $sformatf("access %0d (element %0d, address %0d) was %s, expected %s", srams[place].next,
                                expected.element, address, seen, wanted));
    srams[place].next++;
    srams[place].idle_edges = 0;
  endfunction

endpackage
