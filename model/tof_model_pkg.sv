package tof_model_pkg;

  // FORMATS AND LIMITS
  localparam int          PULSE_DEPTH      = 8;
  localparam int          PIXEL_COUNT      = 2048;
  localparam int          WAVELENGTH_SHIFT = 20;
  localparam int          WINDOW_LOG2_MAX  = 45;
  localparam logic [23:0] TOF_MAX          = 24'hFF_FFFF;
  localparam logic [23:0] WAVELENGTH_MAX   = 24'hFF_FFFF;

  typedef logic [47:0] stamp_t;

  typedef enum int {
    OUTCOME_WORD,
    OUTCOME_WINDOW,
    OUTCOME_RANGE,
    OUTCOME_MASKED,
    OUTCOME_UNRESOLVED
  } outcome_kind_e;

  typedef struct {
    outcome_kind_e kind;
    logic [63:0]   word;
    logic [23:0]   tof;
    logic [23:0]   wavelength;
  } outcome_t;

  typedef struct {
    bit     found;
    stamp_t pulse;
    bit     previous_found;
    stamp_t previous;
  } lookup_t;

  // FIELD ACCESS
  function automatic logic [23:0] entry_coefficient(logic [63:0] entry);
    return entry[63:40];
  endfunction

  function automatic logic [23:0] entry_min_tof(logic [63:0] entry);
    return entry[39:16];
  endfunction

  function automatic bit entry_masked(logic [63:0] entry);
    return entry[0];
  endfunction

  function automatic logic [63:0] make_entry(logic [23:0] coefficient, logic [23:0] min_tof, logic [15:0] mask);
    return {coefficient, min_tof, mask};
  endfunction

  function automatic logic [63:0] make_word(logic [15:0] pixel, logic [23:0] tof, logic [23:0] wavelength);
    return {pixel, tof, wavelength};
  endfunction

  // MODULAR TIME
  function automatic stamp_t stamp_diff(stamp_t later, stamp_t earlier);
    return later - earlier;
  endfunction

  // True when a is not after b.
  function automatic bit not_after(stamp_t a, stamp_t b);
    stamp_t difference;
    difference = b - a;
    return difference[47] == 1'b0;
  endfunction

  // Merge order of two heads, ties to the lower link.
  function automatic bit goes_first(stamp_t a, int link_a, stamp_t b, int link_b);
    if (a == b)
      return link_a < link_b;
    return not_after(a, b);
  endfunction

  function automatic stamp_t stamp_distance(stamp_t a, stamp_t b);
    stamp_t forward;
    stamp_t backward;
    forward  = a - b;
    backward = b - a;
    return (forward < backward) ? forward : backward;
  endfunction

  function automatic bit window_drop(bit window_valid, stamp_t stamp, stamp_t newest, int window_log2);
    stamp_t limit;
    if (!window_valid)
      return 1'b0;
    limit = 48'd1 << window_log2;
    return stamp_distance(stamp, newest) >= limit;
  endfunction

  function automatic int clamp_window_log2(int value);
    return (value > WINDOW_LOG2_MAX) ? WINDOW_LOG2_MAX : value;
  endfunction

  // ARITHMETIC
  function automatic logic [23:0] saturate_tof(stamp_t difference);
    return (difference > stamp_t'(TOF_MAX)) ? TOF_MAX : difference[23:0];
  endfunction

  function automatic logic [23:0] wavelength_of(logic [23:0] tof, logic [23:0] coefficient);
    logic [48:0] product;
    logic [48:0] shifted;
    product = 49'(tof) * 49'(coefficient) + (49'd1 << (WAVELENGTH_SHIFT - 1));
    shifted = product >> WAVELENGTH_SHIFT;
    return (shifted > 49'(WAVELENGTH_MAX)) ? WAVELENGTH_MAX : shifted[23:0];
  endfunction

  // PULSE HISTORY
  class pulse_history;
    stamp_t      times[$];
    logic [15:0] ids[$];
    int          depth;

    function new(int depth_value = PULSE_DEPTH);
      depth = depth_value;
    endfunction

    function void clear();
      times.delete();
      ids.delete();
    endfunction

    function void take(stamp_t pulse_time, logic [15:0] pulse_id);
      times.push_back(pulse_time);
      ids.push_back(pulse_id);
      while (times.size() > depth) begin
        void'(times.pop_front());
        void'(ids.pop_front());
      end
    endfunction

    function bit valid();
      return times.size() != 0;
    endfunction

    function stamp_t newest_time();
      return valid() ? times[times.size() - 1] : '0;
    endfunction

    function logic [15:0] newest_id();
      return valid() ? ids[ids.size() - 1] : '0;
    endfunction

    // Newest entry not after the event, and the entry before it.
    function lookup_t lookup(stamp_t stamp);
      lookup_t result;
      result = '{found: 1'b0, pulse: '0, previous_found: 1'b0, previous: '0};
      for (int index = times.size() - 1; index >= 0; index--) begin
        if (not_after(times[index], stamp)) begin
          result.found = 1'b1;
          result.pulse = times[index];
          if (index > 0) begin
            result.previous_found = 1'b1;
            result.previous       = times[index - 1];
          end
          break;
        end
      end
      return result;
    endfunction
  endclass

  // CALIBRATION TABLE
  class calibration_table;
    logic [63:0] entries[int];

    function void write(int index, logic [63:0] entry);
      entries[index] = entry;
    endfunction

    function bit known(int index);
      return entries.exists(index);
    endfunction

    function logic [63:0] read(int index);
      return entries.exists(index) ? entries[index] : '0;
    endfunction

    function void forget();
      entries.delete();
    endfunction
  endclass

  // EVENT OUTCOME
  function automatic outcome_t resolve(logic [15:0] pixel, stamp_t stamp, logic [63:0] entry, lookup_t pulses);
    outcome_t    result;
    stamp_t      difference;
    logic [23:0] min_tof;

    result = '{kind: OUTCOME_WORD, word: '0, tof: '0, wavelength: '0};

    if (pixel >= 16'(PIXEL_COUNT)) begin
      result.kind = OUTCOME_RANGE;
      return result;
    end

    if (entry_masked(entry)) begin
      result.kind = OUTCOME_MASKED;
      return result;
    end

    if (!pulses.found) begin
      result.kind = OUTCOME_UNRESOLVED;
      return result;
    end

    min_tof    = entry_min_tof(entry);
    difference = stamp_diff(stamp, pulses.pulse);
    if (difference < stamp_t'(min_tof)) begin
      if (!pulses.previous_found) begin
        result.kind = OUTCOME_UNRESOLVED;
        return result;
      end
      difference = stamp_diff(stamp, pulses.previous);
    end

    result.tof        = saturate_tof(difference);
    result.wavelength = wavelength_of(result.tof, entry_coefficient(entry));
    result.word       = make_word(pixel, result.tof, result.wavelength);
    return result;
  endfunction

  // Whole-event prediction, window check first. A class method, so that each caller does not get its own copy.
  class tof_reference;
    static function outcome_t predict(logic [15:0] pixel, stamp_t stamp, calibration_table table_model,
                                      pulse_history history, int window_log2);
      outcome_t result;
      if (window_drop(history.valid(), stamp, history.newest_time(), window_log2)) begin
        result = '{kind: OUTCOME_WINDOW, word: '0, tof: '0, wavelength: '0};
        return result;
      end
      return resolve(pixel, stamp, table_model.read(int'(pixel[10:0])), history.lookup(stamp));
    endfunction

    static function outcome_t resolve_entry(logic [15:0] pixel, stamp_t stamp, logic [63:0] entry,
                                            pulse_history history);
      return resolve(pixel, stamp, entry, history.lookup(stamp));
    endfunction
  endclass

  function automatic string outcome_name(outcome_kind_e kind);
    case (kind)
      OUTCOME_WORD:       return "word";
      OUTCOME_WINDOW:     return "window";
      OUTCOME_RANGE:      return "range";
      OUTCOME_MASKED:     return "masked";
      OUTCOME_UNRESOLVED: return "unresolved";
      default:            return "unknown";
    endcase
  endfunction

endpackage
