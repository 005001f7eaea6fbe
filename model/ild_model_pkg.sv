// =============================================================================
// ild_model_pkg.sv : reference model of the length marker decoder
// =============================================================================

package ild_model_pkg;

  // ===========================================================================
  // Sizes and register map
  // ===========================================================================

  localparam int          CREDITS        = 8;
  localparam logic [3:0]  NODE_ID        = 4'h1;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h3;

  localparam int REG_CONFIG   = 0;
  localparam int REG_PARITY   = 1;
  localparam int REG_MISSING  = 2;
  localparam int REG_WRONG    = 3;
  localparam int REG_SERIAL   = 4;
  localparam int REG_PROTOCOL = 5;

  // Instruction modes and mark status
  localparam int MODE_FAST    = 0;
  localparam int MODE_SERIAL  = 1;
  localparam int MODE_UNKNOWN = 2;

  localparam int STATUS_GOOD    = 0;  // marks true, no restart possible
  localparam int STATUS_MISSING = 1;  // a restart for a missing mark must come
  localparam int STATUS_WRONG   = 2;  // a restart for a wrong mark must come
  localparam int STATUS_UNKNOWN = 3;
  localparam int STATUS_SERIAL  = 4;
  localparam int STATUS_MARKED  = 5;  // length check off, boundaries from marks
  localparam int STATUS_NO_END  = 6;  // no end among the bytes present: a restart must come

  localparam int WORD_GOOD    = 0;
  localparam int WORD_MISSING = 1;
  localparam int WORD_UNKNOWN = 2;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // One generator for every simulator, so that a seed gives the same run
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void rng_seed(input int unsigned seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'd6364136223846793005);
    if (rng_state == 0) rng_state = 1;
    repeat (4) void'(rng_next());
  endfunction

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int unsigned rand_below(input int unsigned limit);
    if (limit == 0) return 0;
    return int'(rng_next() >> 33) % limit;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand_below(high - low + 1));
  endfunction

  function automatic logic [7:0] rand_byte();
    return 8'(rng_next() >> 40);
  endfunction

  // ===========================================================================
  // Length decode
  // ===========================================================================

  function automatic bit is_prefix(input logic [7:0] value);
    case (value)
      8'h66, 8'h67, 8'hf0, 8'hf2, 8'hf3, 8'h26, 8'h2e, 8'h36, 8'h3e, 8'h64, 8'h65:
        return 1'b1;
      default:
        return value[7:4] == 4'h4;
    endcase
  endfunction

  // Codes of the opcode tables
  typedef enum int {
    C_NONE, C_M, C_MR, C_MB, C_MZ, C_GB, C_GZ, C_B, C_W, C_WB, C_Z, C_D, C_O, C_V
  } code_t;

  function automatic code_t one_byte_code(input logic [7:0] op);
    logic [3:0] hi;
    logic [3:0] lo;
    hi = op[7:4];
    lo = op[3:0];
    if (hi <= 4'h3) begin
      if (lo[2:0] <= 3'd3) return C_M;
      if (lo[2:0] == 3'd4) return C_B;
      if (lo[2:0] == 3'd5) return C_Z;
      return C_NONE;
    end
    case (op)
      8'h63:                                   return C_M;
      8'h68:                                   return C_Z;
      8'h69:                                   return C_MZ;
      8'h6a:                                   return C_B;
      8'h6b:                                   return C_MB;
      8'h80, 8'h83:                            return C_MB;
      8'h81:                                   return C_MZ;
      8'h82:                                   return C_NONE;
      8'ha0, 8'ha1, 8'ha2, 8'ha3:              return C_O;
      8'ha8:                                   return C_B;
      8'ha9:                                   return C_Z;
      8'hc0, 8'hc1, 8'hc6:                     return C_MB;
      8'hc2, 8'hca:                            return C_W;
      8'hc7:                                   return C_MZ;
      8'hc8:                                   return C_WB;
      8'hcd:                                   return C_B;
      8'hd0, 8'hd1, 8'hd2, 8'hd3:              return C_M;
      8'he8, 8'he9:                            return C_D;
      8'heb:                                   return C_B;
      8'hf6:                                   return C_GB;
      8'hf7:                                   return C_GZ;
      8'hfe, 8'hff:                            return C_M;
      default: ;
    endcase
    if (hi == 4'h7) return C_B;
    if (hi == 4'h8) return C_M;
    if (hi == 4'hb) return lo[3] ? C_V : C_B;
    if (hi == 4'hd && lo[3]) return C_M;
    if (hi == 4'he && lo <= 4'h7) return C_B;
    return C_NONE;
  endfunction

  function automatic code_t map_0f_code(input logic [7:0] op);
    logic [3:0] hi;
    logic [3:0] lo;
    hi = op[7:4];
    lo = op[3:0];
    case (hi)
      4'h0: begin
        if (lo <= 4'h3 || lo == 4'hd) return C_M;
        if (lo == 4'hf) return C_MB;
        return C_NONE;
      end
      4'h1: return C_M;
      4'h2: begin
        if (lo <= 4'h3) return C_MR;
        if (lo <= 4'h7) return C_NONE;
        return C_M;
      end
      4'h3: return C_NONE;
      4'h4, 4'h5, 4'h6, 4'h9, 4'hd, 4'he, 4'hf: return C_M;
      4'h7: begin
        if (lo <= 4'h3) return C_MB;
        if (lo == 4'h7 || lo == 4'ha || lo == 4'hb) return C_NONE;
        return C_M;
      end
      4'h8: return C_D;
      4'ha: begin
        if (lo == 4'h3 || lo == 4'h5 || lo == 4'h6 || lo == 4'h7 || lo == 4'hb || lo >= 4'hd)
          return C_M;
        if (lo == 4'h4 || lo == 4'hc) return C_MB;
        return C_NONE;
      end
      4'hb: return (lo == 4'ha) ? C_MB : C_M;
      4'hc: begin
        if (lo == 4'h2 || lo == 4'h4 || lo == 4'h5 || lo == 4'h6) return C_MB;
        if (lo <= 4'h7) return C_M;
        return C_NONE;
      end
      default: return C_NONE;
    endcase
  endfunction

  // Length of the instruction in bytes[8*j +: 8]; overlong gives 15
  function automatic void decode_length(input logic [119:0] bytes, output int length,
                                        output bit overlong);
    logic [7:0] b [0:14];
    int         position;
    bit         operand16;
    bit         address32;
    bit         rex_w;
    bit         vex;
    bit         evex;
    int         map;
    logic [7:0] opcode;
    code_t      code;
    logic [7:0] modrm;
    int         displacement;
    int         immediate;
    int         total;

    for (int j = 0; j < 15; j++) b[j] = bytes[8*j +: 8];
    operand16 = 0;
    address32 = 0;
    rex_w     = 0;
    position  = 0;
    length    = 15;
    overlong  = 1;

    // Prefixes
    while (position < 15 && is_prefix(b[position])) begin
      if (b[position] == 8'h66) operand16 = 1;
      if (b[position] == 8'h67) address32 = 1;
      rex_w = (b[position][7:4] == 4'h4) && b[position][3];
      position++;
    end
    if (position >= 15) return;

    // Form and map
    vex  = 0;
    evex = 0;
    map  = 0;
    if (b[position] == 8'h0f) begin
      if (position + 1 >= 15) return;
      if (b[position+1] == 8'h38) begin
        map = 2;
        position += 2;
      end else if (b[position+1] == 8'h3a) begin
        map = 3;
        position += 2;
      end else begin
        map = 1;
        position += 1;
      end
    end else if (b[position] == 8'hc5) begin
      vex = 1;
      map = 1;
      position += 2;
    end else if (b[position] == 8'hc4) begin
      if (position + 1 >= 15) return;
      vex = 1;
      map = int'(b[position+1][4:0]);
      position += 3;
    end else if (b[position] == 8'h62) begin
      if (position + 1 >= 15) return;
      evex = 1;
      map = int'(b[position+1][2:0]);
      position += 4;
    end
    if (position >= 15) return;
    opcode = b[position];
    position++;

    // Code of the opcode
    if (vex || evex) begin
      case (map)
        1: begin
          if (vex && opcode == 8'h77) code = C_NONE;
          else if ((opcode >= 8'h70 && opcode <= 8'h73) || opcode == 8'hc2 ||
                   opcode == 8'hc4 || opcode == 8'hc5 || opcode == 8'hc6) code = C_MB;
          else code = C_M;
        end
        3:       code = C_MB;
        default: code = C_M;
      endcase
    end else begin
      case (map)
        0:       code = one_byte_code(opcode);
        1:       code = map_0f_code(opcode);
        2:       code = C_M;
        default: code = C_MB;
      endcase
    end

    // Immediate size
    case (code)
      C_MB, C_B: immediate = 1;
      C_MZ, C_Z: immediate = (operand16 && !rex_w) ? 2 : 4;
      C_W:       immediate = 2;
      C_WB:      immediate = 3;
      C_D:       immediate = 4;
      C_O:       immediate = address32 ? 4 : 8;
      C_V:       immediate = rex_w ? 8 : ((operand16) ? 2 : 4);
      default:   immediate = 0;
    endcase

    // ModRM, SIB and displacement
    displacement = 0;
    if (code inside {C_M, C_MR, C_MB, C_MZ, C_GB, C_GZ}) begin
      if (position >= 15) return;
      modrm = b[position];
      position++;
      if (code == C_GB) immediate = (modrm[5:4] == 2'b00) ? 1 : 0;
      if (code == C_GZ) immediate = (modrm[5:4] == 2'b00) ? ((operand16 && !rex_w) ? 2 : 4) : 0;
      if (code != C_MR && modrm[7:6] != 2'b11) begin
        if (modrm[2:0] == 3'b100) begin
          if (position >= 15) return;
          if (modrm[7:6] == 2'b00 && b[position][2:0] == 3'b101) displacement = 4;
          position++;
        end else if (modrm[7:6] == 2'b00 && modrm[2:0] == 3'b101) begin
          displacement = 4;
        end
        if (modrm[7:6] == 2'b01) displacement = 1;
        if (modrm[7:6] == 2'b10) displacement = 4;
      end
    end

    total = position + displacement + immediate;
    if (total > 15) return;
    length   = total;
    overlong = 0;
  endfunction

  // ===========================================================================
  // Encoder
  // ===========================================================================

  typedef struct {
    string      name;
    logic [7:0] prefix [$];
    logic [7:0] rex [$];
    logic [7:0] opcode [$];
    string      modrm;      // "-", "r", "x" or a reg digit
    int         immediate;
    bit         vex;
    bit         branch;
  } template_t;

  template_t templates [$];

  function automatic void parse_hex(input string text, ref logic [7:0] values [$]);
    int  index;
    int  digits;
    logic [7:0] value;
    values.delete();
    index  = 0;
    digits = 0;
    value  = 0;
    while (index <= text.len()) begin
      byte character;
      character = (index < text.len()) ? text[index] : " ";
      if (character == " ") begin
        if (digits > 0) values.push_back(value);
        digits = 0;
        value  = 0;
      end else begin
        logic [3:0] nibble;
        if (character >= "0" && character <= "9") nibble = 4'(character - "0");
        else nibble = 4'(character - "a" + 10);
        value = {value[3:0], nibble};
        digits++;
      end
      index++;
    end
  endfunction

  function automatic void add_template(input string name, input string prefix, input string rex,
                                       input string opcode, input string modrm,
                                       input int immediate, input string flags);
    template_t entry;
    entry.name = name;
    parse_hex(prefix, entry.prefix);
    parse_hex(rex, entry.rex);
    parse_hex(opcode, entry.opcode);
    entry.modrm     = modrm;
    entry.immediate = immediate;
    entry.vex       = 0;
    entry.branch    = 0;
    for (int i = 0; i < flags.len(); i++) begin
      if (flags[i] == "v") entry.vex = 1;
      if (flags[i] == "b") entry.branch = 1;
    end
    templates.push_back(entry);
  endfunction

  function automatic void load_templates();
    templates.delete();
`include "ild_instruction_templates.svh"
  endfunction

  function automatic int template_base(input template_t entry);
    return entry.prefix.size() + entry.rex.size() + entry.opcode.size() +
           ((entry.modrm != "-") ? 1 : 0) + entry.immediate;
  endfunction

  // Extra ModRM bytes that a form can add: SIB and displacement
  function automatic bit extra_allowed(input template_t entry, input int extra);
    if (entry.modrm == "-" || entry.modrm == "x") return extra == 0;
    return extra inside {0, 1, 2, 4, 5};
  endfunction

  localparam logic [7:0] SEGMENTS [6] = '{8'h26, 8'h2e, 8'h36, 8'h3e, 8'h64, 8'h65};
  localparam logic [2:0] DIRECT_BASES [6] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd6, 3'd7};

  // Builds one instruction of the template with extra ModRM bytes and pad prefixes
  function automatic void build(input template_t entry, input int extra, input int pad,
                                ref logic [7:0] out [$]);
    logic [7:0] modrm;
    logic [2:0] reg_field;
    int         rex_pad;
    out.delete();

    // Pads: segment prefixes first, one REX without W where the template allows it
    rex_pad = 0;
    if (pad > 0 && !entry.vex && entry.rex.size() == 0 && rand_below(3) == 0) rex_pad = 1;
    for (int i = 0; i < pad - rex_pad; i++) out.push_back(SEGMENTS[rand_below(6)]);
    foreach (entry.prefix[i]) out.push_back(entry.prefix[i]);
    if (rex_pad) out.push_back(8'h40 | 8'(rand_below(8)));
    foreach (entry.rex[i]) out.push_back(entry.rex[i]);
    foreach (entry.opcode[i]) out.push_back(entry.opcode[i]);

    // ModRM, SIB and displacement
    if (entry.modrm == "x") begin
      out.push_back(rand_byte());
    end else if (entry.modrm != "-") begin
      if (entry.modrm == "r") reg_field = 3'(rand_below(8));
      else reg_field = 3'(entry.modrm[0] - "0");
      case (extra)
        0: begin
          if (rand_below(2) == 0) modrm = {2'b11, reg_field, 3'(rand_below(8))};
          else modrm = {2'b00, reg_field, DIRECT_BASES[rand_below(6)]};
          out.push_back(modrm);
        end
        1: begin
          if (rand_below(2) == 0) begin
            modrm = {2'b01, reg_field, 3'b000};
            modrm[2:0] = 3'(rand_below(8));
            if (modrm[2:0] == 3'b100) modrm[2:0] = 3'b011;
            out.push_back(modrm);
            out.push_back(rand_byte());
          end else begin
            logic [7:0] sib;
            out.push_back({2'b00, reg_field, 3'b100});
            sib = rand_byte();
            if (sib[2:0] == 3'b101) sib[2:0] = 3'b001;
            out.push_back(sib);
          end
        end
        2: begin
          out.push_back({2'b01, reg_field, 3'b100});
          out.push_back(rand_byte());
          out.push_back(rand_byte());
        end
        4: begin
          if (rand_below(2) == 0) begin
            modrm = {2'b10, reg_field, 3'(rand_below(8))};
            if (modrm[2:0] == 3'b100) modrm[2:0] = 3'b111;
          end else begin
            modrm = {2'b00, reg_field, 3'b101};
          end
          out.push_back(modrm);
          repeat (4) out.push_back(rand_byte());
        end
        default: begin
          if (rand_below(2) == 0) begin
            out.push_back({2'b10, reg_field, 3'b100});
            out.push_back(rand_byte());
          end else begin
            logic [7:0] sib;
            out.push_back({2'b00, reg_field, 3'b100});
            sib = rand_byte();
            sib[2:0] = 3'b101;
            out.push_back(sib);
          end
          repeat (4) out.push_back(rand_byte());
        end
      endcase
    end

    // Immediate
    repeat (entry.immediate) out.push_back(rand_byte());
  endfunction

  // Random instruction of exactly the given length; branch asks for a branch template
  function automatic void encode(input int length, input bit branch, ref logic [7:0] out [$]);
    int candidates [$];
    int choice;
    int base;
    int extra;
    int pad;
    foreach (templates[i]) begin
      if (branch && !templates[i].branch) continue;
      base = template_base(templates[i]);
      for (int e = 0; e <= 5; e++) begin
        if (!extra_allowed(templates[i], e)) continue;
        if (length - base - e >= 0 && length - base - e <= 4) begin
          candidates.push_back(i);
          break;
        end
      end
    end
    if (candidates.size() == 0) begin
      $fatal(1, "encoder: no template gives length %0d", length);
    end
    choice = candidates[rand_below(candidates.size())];
    base   = template_base(templates[choice]);
    do begin
      extra = rand_range(0, 5);
      pad   = length - base - extra;
    end while (!extra_allowed(templates[choice], extra) || pad < 0 || pad > 4);
    build(templates[choice], extra, pad, out);
  endfunction

  // Overlong instruction: prefixes and an operation whose fields run past 15 bytes
  function automatic void encode_overlong(ref logic [7:0] out [$]);
    int pad;
    out.delete();
    pad = rand_range(4, 8);
    for (int i = 0; i < pad; i++) out.push_back(SEGMENTS[rand_below(6)]);
    out.push_back(8'h48);
    out.push_back(8'h81);
    out.push_back(8'h84);
    out.push_back(8'h24);
    repeat (8) out.push_back(rand_byte());
  endfunction

  function automatic logic [119:0] pack15(input logic [7:0] values [$]);
    logic [119:0] packed_bytes;
    packed_bytes = '0;
    for (int j = 0; j < 15 && j < values.size(); j++) packed_bytes[8*j +: 8] = values[j];
    return packed_bytes;
  endfunction

  // ===========================================================================
  // Bench data types
  // ===========================================================================

  typedef struct {
    logic [47:0]  addr;
    bit           redirect;
    bit           reply;
    bit           exit_valid;
    logic [4:0]   exit_byte;
    logic [3:0]   way_hit;
    logic [255:0] bytes;
    int           segment;
    int           index;
  } fetch_t;

  typedef struct {
    fetch_t      fetch;
    longint      cycle;
    bit          answer;
    bit          parity_check;
    bit          length_check;
    bit          force_serial;
    int          word_state;
    logic [31:0] marks;
    logic [31:0] marks_known;
    int          word_index;
    bit          latency_candidate;
    int          serial_from;
    logic [31:0] serial_ends;
    bit          serial_uncertain;
    bit          rewritten;
  } block_t;

  typedef struct {
    longint       order;
    logic [47:0]  addr;
    int           length;
    bit           fault;
    logic [119:0] bytes;
    int           mode;
    int           status;
    int           segment;
    int           index;
    longint       block_cycle;
    longint       end_block_cycle;
    longint       stream;
    bit           optional;
  } instr_t;

  typedef struct {
    bit          known;
    bit          valid;
    bit          parity_ok;
    logic [31:0] marks;
    logic [31:0] marks_known;
    longint      rewritten_at;
    int          pending;
  } word_t;

  typedef struct {
    longint      order;
    int          word_index;
    longint      block_cycle;
    bit          certain;
    logic [31:0] marks;
    logic [31:0] marks_known;
  } rewrite_t;

  typedef struct {
    int     counter;
    real    time_ns;
    bit     certain;
    longint block_cycle;
  } event_t;

  typedef struct {
    longint      order;
    longint      due;
    logic [47:0] addr;
  } latency_t;

  function automatic int word_index_of(input logic [47:0] addr, input int way);
    return int'(addr[13:6]) * 8 + way * 2 + int'(addr[5]);
  endfunction

  function automatic int onehot_way(input logic [3:0] way_hit);
    case (way_hit)
      4'b0001: return 0;
      4'b0010: return 1;
      4'b0100: return 2;
      4'b1000: return 3;
      default: return -1;
    endcase
  endfunction

  // ===========================================================================
  // Stream model
  // ===========================================================================

  class ild_model;

    // Configuration in effect in the core
    bit cfg_parity = 1;
    bit cfg_length = 1;
    bit cfg_force  = 0;

    // Mark store, index set*8 + way*2 + half
    word_t  words [2048];
    longint fill_edge [1024];

    // Expected instructions and the rewrites that their presentation applies
    instr_t   expected [$];
    rewrite_t rewrites [$];
    latency_t latency_checks [$];
    longint   next_sequence = 0;
    longint   presented = 0;

    // Accepted blocks not yet walked
    block_t pending [$];

    // Open stream
    block_t      stream [$];
    bit          stream_open;
    bit          stream_ended;
    longint      stream_id = 0;
    logic [47:0] cursor;
    int          mode;
    bit          mode_decided;
    bit          after_merge;
    bit          after_unknown;
    bit          forced;
    bit          frozen;
    int          last_mode;

    // Restart
    bit          restart_pending;
    bit          restart_resolved;
    logic [47:0] restart_addr;
    int          restart_segment;
    int          restart_index;

    // Counter events of REG_PARITY to REG_PROTOCOL in one queue. An array of
    // queues in a class loses its pushes in the Verilator version used here.
    event_t counter_events [$];
    real    counter_clear [6];

    string  errors [$];
    bit     trace = 0;
    int     trace_word = -1;
    longint now_cycle = 0;
    real    now_ns = 0.0;

    function new();
      reset_core();
      foreach (fill_edge[i]) fill_edge[i] = -1000;
      foreach (counter_clear[i]) counter_clear[i] = -1.0e9;
    endfunction

    function void error(input string text);
      errors.push_back(text);
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void reset_core();
      foreach (words[i]) begin
        words[i].known        = 1;
        words[i].valid        = 0;
        words[i].parity_ok    = 1;
        words[i].marks        = '0;
        words[i].marks_known  = '1;
        words[i].rewritten_at = -1000;
        words[i].pending      = 0;
      end
      expected.delete();
      rewrites.delete();
      latency_checks.delete();
      pending.delete();
      stream.delete();
      stream_open      = 0;
      stream_ended     = 1;
      frozen           = 0;
      last_mode        = MODE_FAST;
      restart_pending  = 0;
      restart_resolved = 0;
      counter_events.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    function void count(input int counter, input bit certain, input longint block_cycle);
      event_t entry;
      entry.counter     = counter;
      entry.time_ns     = now_ns;
      entry.certain     = certain;
      entry.block_cycle = block_cycle;
      counter_events.push_back(entry);
    endfunction

    function void clear_counter(input int counter, input real time_ns);
      counter_clear[counter] = time_ns;
    endfunction

    // Bounds of a counter read at time_ns. An event is surely in once it is
    // age_ns old; events within slack_ns of the clear may go either way.
    function void counter_bounds(input int counter, input real time_ns, input real age_ns,
                                 input real slack_ns, output int low, output int high);
      real cleared;
      cleared = counter_clear[counter];
      low  = 0;
      high = 0;
      for (int i = 0; i < counter_events.size(); i++) begin
        event_t entry;
        entry = counter_events[i];
        if (entry.counter != counter || entry.time_ns > time_ns) continue;
        if (entry.time_ns > cleared - slack_ns) high++;
        if (entry.certain && entry.time_ns > cleared + slack_ns &&
            entry.time_ns <= time_ns - age_ns) low++;
      end
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
    endfunction

    function int counter_total(input int counter);
      int total;
      total = 0;
      for (int i = 0; i < counter_events.size(); i++)
        if (counter_events[i].counter == counter && counter_events[i].time_ns > counter_clear[counter])
          total++;
      return total;
    endfunction

    function bit counter_certain(input int counter);
      for (int i = 0; i < counter_events.size(); i++)
        if (counter_events[i].counter == counter &&
            counter_events[i].time_ns > counter_clear[counter] && !counter_events[i].certain)
          return 0;
      return 1;
    endfunction

    // Block events in a window of accept cycles become uncertain, except those of keep
    function void uncertain_blocks(input longint first, input longint last, input longint keep_a,
                                   input longint keep_b);
      for (int i = 0; i < counter_events.size(); i++) begin
        longint cycle;
        cycle = counter_events[i].block_cycle;
        if (cycle >= first && cycle <= last && cycle != keep_a && cycle != keep_b)
          counter_events[i].certain = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Mark store
    // -------------------------------------------------------------------------

    function void make_unknown(input int index);
      if (index < 0) return;
      if (index == trace_word) $display("model: word %0d unknown at %0d", index, now_cycle);
      words[index].known        = 0;
      words[index].marks_known  = '0;
      words[index].rewritten_at = now_cycle;
    endfunction

    function void fill(input logic [7:0] set, input logic [1:0] way);
      fill_edge[int'(set) * 4 + int'(way)] = now_cycle;
      for (int half = 0; half < 2; half++) begin
        int index;
        index = int'(set) * 8 + int'(way) * 2 + half;
        words[index].known       = 1;
        words[index].valid       = 0;
        words[index].parity_ok   = 1;
        words[index].marks       = '0;
        words[index].marks_known = '1;
      end
      // The block accepted one edge ahead of the fill may read either word
      foreach (pending[i]) begin
        if (pending[i].word_index >= 0 && pending[i].word_index / 2 == int'(set) * 4 + int'(way) &&
            pending[i].cycle == now_cycle - 1) begin
          pending[i].word_state        = WORD_UNKNOWN;
          pending[i].marks_known       = '0;
          pending[i].latency_candidate = 0;
        end
      end
    endfunction

    // Soft error in a stored word
    function void upset(input int index, input int bit_number);
      if (bit_number < 32) words[index].marks[bit_number] = ~words[index].marks[bit_number];
      else if (bit_number == 32) words[index].valid = ~words[index].valid;
      words[index].parity_ok = ~words[index].parity_ok;
    endfunction

    function void apply_rewrite(input rewrite_t record);
      word_t word;
      word = words[record.word_index];
      if (record.word_index == trace_word)
        $display("model: word %0d rewrite at %0d certain %b marks %h known %h (block cycle %0d, fill %0d)",
                 trace_word, now_cycle, record.certain, record.marks, record.marks_known,
                 record.block_cycle, fill_edge[record.word_index / 2]);
      word.pending--;
      if (fill_edge[record.word_index / 2] <= record.block_cycle) begin
        if (record.certain) begin
          word.known       = 1;
          word.valid       = 1;
          word.parity_ok   = 1;
          word.marks       = record.marks;
          word.marks_known = record.marks_known;
        end else begin
          if (!(word.known && word.valid && word.parity_ok)) word.known = 0;
          word.marks_known = word.marks_known & record.marks_known & ~(word.marks ^ record.marks);
        end
        word.rewritten_at = now_cycle;
      end
      words[record.word_index] = word;
    endfunction

    function void drop_rewrite(input rewrite_t record);
      words[record.word_index].pending--;
      make_unknown(record.word_index);
    endfunction

    // -------------------------------------------------------------------------
    // Accept
    // -------------------------------------------------------------------------

    function block_t make_block(input fetch_t fetch, input bit answer);
      block_t block;
      int     way;
      word_t  word;
      block.fetch             = fetch;
      block.cycle             = now_cycle;
      block.answer            = answer;
      block.parity_check      = cfg_parity;
      block.length_check      = cfg_length;
      block.force_serial      = cfg_force;
      block.serial_from       = -1;
      block.serial_ends       = '0;
      block.serial_uncertain  = 0;
      block.rewritten         = 0;
      block.latency_candidate = 0;
      way = onehot_way(fetch.way_hit);
      if (way < 0) begin
        block.word_index  = -1;
        block.word_state  = WORD_MISSING;
        block.marks       = '0;
        block.marks_known = '1;
        count(REG_PROTOCOL, 1, now_cycle);
        return block;
      end
      block.word_index  = word_index_of(fetch.addr, way);
      word              = words[block.word_index];
      block.marks       = word.marks;
      block.marks_known = word.marks_known;
      // A rewrite of this word in flight or just done may or may not be seen
      if (!word.known || word.pending > 0 || word.rewritten_at > now_cycle - 12) begin
        block.word_state  = WORD_UNKNOWN;
        block.marks_known = '0;
      end else if (!word.valid) begin
        block.word_state = WORD_MISSING;
      end else if (!word.parity_ok && cfg_parity) begin
        block.word_state = WORD_MISSING;
        count(REG_PARITY, 1, now_cycle);
      end else begin
        block.word_state = WORD_GOOD;
      end
      return block;
    endfunction

    // A block accepted at this edge and not dropped
    function void accept(input fetch_t fetch, input bit answer, input bit latency_candidate);
      block_t block;
      block = make_block(fetch, answer);
      block.latency_candidate = latency_candidate && block.word_state == WORD_GOOD;
      if (answer) begin
        restart_pending  = 0;
        restart_resolved = 0;
        count(REG_SERIAL, 1, -1);
      end else if (fetch.redirect && cfg_force) begin
        count(REG_SERIAL, 1, -1);
      end
      pending.push_back(block);
    endfunction

    // -------------------------------------------------------------------------
    // Walk
    // -------------------------------------------------------------------------

    function logic [47:0] stream_base();
      return {stream[0].fetch.addr[47:5], 5'd0};
    endfunction

    function int stream_block(input logic [47:0] addr);
      return int'((addr - stream_base()) >> 5);
    endfunction

    function logic [7:0] stream_byte(input logic [47:0] addr);
      int index;
      index = stream_block(addr);
      if (addr < stream_base() || index >= stream.size()) return 8'h00;
      return stream[index].fetch.bytes[8*int'(addr[4:0]) +: 8];
    endfunction

    function logic [47:0] stream_end();
      return stream_base() + 48'(32 * stream.size());
    endfunction

    // Serial work left without its rewrite leaves the word unknown, except in the
    // blocks from squash_from on, whose work a restart squashed
    function void close_stream(input logic [47:0] squash_from = '1);
      foreach (stream[i]) begin
        if ({stream[i].fetch.addr[47:5], 5'd0} >= squash_from) continue;
        if ((stream[i].serial_from >= 0 || stream[i].serial_uncertain) && !stream[i].rewritten)
          make_unknown(stream[i].word_index);
      end
      if (stream_open) last_mode = mode;
      stream.delete();
      stream_open  = 0;
      stream_ended = 1;
      frozen       = 0;
    endfunction

    // A redirect without an exit: trailing instructions whose end marks the block
    // may lack (fewer than 15 bytes present) may be issued or dropped
    function void mark_optional_tail();
      int first;
      first = -1;
      foreach (expected[i]) begin
        if (expected[i].stream != stream_id) continue;
        if (first < 0 && expected[i].status inside {STATUS_UNKNOWN, STATUS_NO_END}) first = i;
        if (first >= 0) expected[i].optional = 1;
      end
    endfunction

    // Drops an optional instruction at the front, with its rewrites
    function void drop_optional();
      instr_t entry;
      entry = expected.pop_front();
      for (int i = rewrites.size() - 1; i >= 0; i--) begin
        if (rewrites[i].order == entry.order) begin
          drop_rewrite(rewrites[i]);
          rewrites.delete(i);
        end
      end
    endfunction

    function bit only_optional();
      foreach (expected[i]) if (!expected[i].optional) return 0;
      return 1;
    endfunction

    // A serial episode may go on across a redirect into a word that is not good,
    // or end with the stream; a good word always ends it
    function void open_stream(input block_t block);
      int carried;
      carried = stream_open ? mode : last_mode;
      if (stream_open && !stream_ended) mark_optional_tail();
      close_stream();
      stream_id++;
      stream_open  = 1;
      stream_ended = 0;
      frozen       = 0;
      forced       = block.force_serial;
      cursor       = block.fetch.addr;
      if (forced || block.answer) mode = MODE_SERIAL;
      else if (carried == MODE_FAST || block.word_state == WORD_GOOD) mode = MODE_FAST;
      else mode = MODE_UNKNOWN;
      if (mode == MODE_UNKNOWN) block.serial_uncertain = 1;
      mode_decided  = 1;
      after_merge   = 0;
      after_unknown = 0;
      if (mode == MODE_SERIAL) block.serial_from = int'(block.fetch.addr[4:0]);
      stream.push_back(block);
    endfunction

    function void walk_until(input longint last_cycle);
      while (pending.size() > 0 && pending[0].cycle <= last_cycle) begin
        block_t block;
        block = pending.pop_front();
        if (trace)
          $display("model: walk %h cycle %0d word %0d state %0d marks %h known %h mode %0d%s",
                   block.fetch.addr, block.cycle, block.word_index, block.word_state, block.marks,
                   block.marks_known, stream_open ? mode : last_mode, block.answer ? " answer" : "");
        if (block.fetch.redirect) begin
          open_stream(block);
        end else if (!stream_open || stream_ended) begin
          error($sformatf("bench: block %h continues no open stream", block.fetch.addr));
          continue;
        end else begin
          stream.push_back(block);
        end
        produce();
      end
    endfunction

    function int entry_mode(input int block_index);
      if (forced) return MODE_SERIAL;
      case (stream[block_index].word_state)
        WORD_GOOD:    return MODE_FAST;
        WORD_MISSING: return MODE_SERIAL;
        default:      return MODE_UNKNOWN;
      endcase
    endfunction

    // Length given by the stored marks from start; state -1 asks for more bytes
    function void marked_length(input logic [47:0] start, output int length, output int state);
      logic [47:0] last;
      logic [47:0] exit_addr;
      last      = stream_end();
      exit_addr = exit_address(start);
      length    = 0;
      for (int q = 0; q < 15; q++) begin
        logic [47:0] addr;
        int          index;
        int          offset;
        addr = start + 48'(q);
        if (addr >= last) begin
          state = -1;
          return;
        end
        index  = stream_block(addr);
        offset = int'(addr[4:0]);
        if (stream[index].word_state == WORD_MISSING) begin
          state = STATUS_MISSING;
          return;
        end
        if (stream[index].word_state == WORD_UNKNOWN) begin
          state = STATUS_UNKNOWN;
          return;
        end
        // the exit byte of a good block is an end mark
        if (addr == exit_addr) begin
          length = q + 1;
          state  = STATUS_GOOD;
          return;
        end
        if (!stream[index].marks_known[offset]) begin
          state = STATUS_UNKNOWN;
          return;
        end
        if (stream[index].marks[offset]) begin
          length = q + 1;
          state  = STATUS_GOOD;
          return;
        end
      end
      state = STATUS_MISSING;
    endfunction

    // First exit byte of the open stream at or after start, all ones if none
    function logic [47:0] exit_address(input logic [47:0] start);
      for (int i = stream_block(start); i < stream.size(); i++) begin
        logic [47:0] exit_addr;
        if (!stream[i].fetch.exit_valid) continue;
        exit_addr = {stream[i].fetch.addr[47:5], stream[i].fetch.exit_byte};
        if (exit_addr >= start) return exit_addr;
      end
      return '1;
    endfunction

    function longint push_instruction(input logic [47:0] addr, input int length, input bit fault,
                                      input int status);
      instr_t entry;
      int     first;
      int     last;
      first = stream_block(addr);
      last  = stream_block(addr + 48'(length) - 1);
      entry.order        = next_sequence++;
      entry.addr            = addr;
      entry.length          = length;
      entry.fault           = fault;
      entry.bytes           = '0;
      for (int j = 0; j < length; j++) entry.bytes[8*j +: 8] = stream_byte(addr + 48'(j));
      entry.mode            = mode;
      entry.status          = status;
      entry.segment         = stream[first].fetch.segment;
      entry.index           = stream[first].fetch.index;
      entry.block_cycle     = stream[first].cycle;
      entry.end_block_cycle = stream[last].cycle;
      entry.stream          = stream_id;
      entry.optional        = 0;
      expected.push_back(entry);
      return entry.order;
    endfunction

    // Corrected word of a block that the serial path leaves
    function void add_rewrite(input int block_index, input longint order, input int exit_offset);
      rewrite_t record;
      block_t   block;
      block = stream[block_index];
      stream[block_index].rewritten = 1;
      if (block.word_index < 0) return;
      record.order    = order;
      record.word_index  = block.word_index;
      record.block_cycle = block.cycle;
      record.certain     = !block.serial_uncertain;
      record.marks       = '0;
      record.marks_known = '1;
      for (int p = 0; p < 32; p++) begin
        // bytes before the entry and after the exit
        if (p < block.serial_from || (exit_offset >= 0 && p > exit_offset)) begin
          if (block.word_state == WORD_GOOD) begin
            record.marks[p]       = block.marks[p];
            record.marks_known[p] = block.marks_known[p];
          end else if (block.word_state == WORD_UNKNOWN) begin
            record.marks_known[p] = 0;
          end
        end else begin
          record.marks[p] = block.serial_ends[p];
        end
      end
      if (block.serial_uncertain) record.marks_known = '0;
      rewrites.push_back(record);
      words[record.word_index].pending++;
    endfunction

    // Crossing end merged into a good next word
    function void add_merge(input int block_index, input longint order, input int end_offset,
                            input bit certain);
      rewrite_t record;
      block_t   block;
      block = stream[block_index];
      stream[block_index].rewritten = 1;
      if (block.word_index < 0) return;
      record.order    = order;
      record.word_index  = block.word_index;
      record.block_cycle = block.cycle;
      record.certain     = certain;
      record.marks       = block.marks;
      record.marks_known = block.marks_known;
      for (int p = 0; p <= end_offset; p++) begin
        record.marks[p]       = (p == end_offset);
        record.marks_known[p] = 1;
      end
      rewrites.push_back(record);
      words[record.word_index].pending++;
    endfunction

    // A fast head with no end among fewer than 15 bytes is decoded from the
    // bytes present; a complete instruction there cannot wait for more bytes
    function bit decoded_inside(input logic [47:0] start, input int length, input bit overlong,
                                input int block_index);
      return stream[block_index].length_check && !overlong && start + 48'(length) <= stream_end();
    endfunction

    function void produce();
      while (stream_open && !stream_ended && !frozen) begin
        logic [47:0]  last;
        logic [119:0] window;
        int           true_length;
        bit           overlong;
        int           length;
        int           status;
        int           marked;
        int           marked_state;
        int           start_block;
        int           end_block;
        int           end_offset;
        int           next_mode;
        logic [47:0]  end_addr;
        logic [47:0]  cut_addr;
        bit           exit_here;
        longint       order;
        bit           exit_ambiguous;

        last = stream_end();
        if (cursor >= last) break;
        start_block    = stream_block(cursor);
        exit_ambiguous = 0;

        // Mode where the head enters a block after serial work
        if (!mode_decided) begin
          mode = entry_mode(start_block);
          if ((after_merge || after_unknown) && mode != MODE_FAST) mode = MODE_UNKNOWN;
          mode_decided  = 1;
          after_merge   = 0;
          after_unknown = 0;
          if (mode == MODE_SERIAL) stream[start_block].serial_from = int'(cursor[4:0]);
        end

        window = '0;
        for (int j = 0; j < 15; j++) window[8*j +: 8] = stream_byte(cursor + 48'(j));
        decode_length(window, true_length, overlong);

        status = (mode == MODE_SERIAL) ? STATUS_SERIAL : STATUS_UNKNOWN;
        length = true_length;
        if (mode == MODE_UNKNOWN) begin
          // A missing word gives true boundaries in either mode
          marked_length(cursor, marked, marked_state);
          if (marked_state == -1 && !decoded_inside(cursor, true_length, overlong, start_block)) break;
          if (marked_state == STATUS_MISSING) status = STATUS_SERIAL;
        end
        if (mode == MODE_FAST) begin
          marked_length(cursor, marked, marked_state);
          if (marked_state == -1 && !decoded_inside(cursor, true_length, overlong, start_block)) break;
          if (marked_state == -1) status = STATUS_NO_END;
          else if (marked_state == STATUS_MISSING) status = STATUS_MISSING;
          else if (marked_state == STATUS_UNKNOWN) status = STATUS_UNKNOWN;
          else if (!stream[start_block].length_check) begin
            status = STATUS_MARKED;
            length = marked;
          end else status = (marked == true_length) ? STATUS_GOOD : STATUS_WRONG;

          // The exit byte may stand in for a missing or late end mark
          if (status inside {STATUS_MISSING, STATUS_WRONG, STATUS_MARKED} &&
              exit_address(cursor) == cursor + 48'(true_length) - 1 &&
              (marked_state == STATUS_MISSING || marked > true_length)) begin
            status = STATUS_UNKNOWN;
            length = true_length;
            exit_ambiguous = 1;
          end
        end
        if (mode == MODE_UNKNOWN && status == STATUS_SERIAL) status = STATUS_UNKNOWN;
        else if (mode != MODE_SERIAL && status == STATUS_UNKNOWN && !exit_ambiguous &&
                 !stream[start_block].length_check) begin
          error($sformatf("bench: marks at %h unknown with the length check off (word %0d state %0d known %h, mode %0d)",
                          cursor, stream[start_block].word_index, stream[start_block].word_state,
                          stream[start_block].marks_known, mode));
          frozen = 1;
          break;
        end
        if (cursor + 48'(length) > last) break;

        // Exit
        end_addr   = cursor + 48'(length) - 1;
        end_block  = stream_block(end_addr);
        end_offset = int'(end_addr[4:0]);
        exit_here  = 0;
        cut_addr   = '1;
        for (int i = start_block; i <= end_block; i++) begin
          logic [47:0] exit_addr;
          if (!stream[i].fetch.exit_valid) continue;
          exit_addr = {stream[i].fetch.addr[47:5], stream[i].fetch.exit_byte};
          if (exit_addr < cursor) continue;
          if (exit_addr == end_addr) exit_here = 1;
          else if (exit_addr < end_addr && mode == MODE_SERIAL) begin
            cut_addr = exit_addr;
          end else if (exit_addr < end_addr) begin
            error($sformatf("bench: exit %h inside the instruction at %h", exit_addr, cursor));
            frozen = 1;
          end
        end
        if (frozen) break;

        // A serial decode ends the instruction at an exit inside it
        if (cut_addr != '1) begin
          length     = int'(cut_addr - cursor) + 1;
          end_addr   = cut_addr;
          end_block  = stream_block(end_addr);
          end_offset = int'(end_addr[4:0]);
          exit_here  = 1;
          window     = '0;
          for (int j = 0; j < length; j++) window[8*j +: 8] = stream_byte(cursor + 48'(j));
          decode_length(window, true_length, overlong);
        end

        order = push_instruction(cursor, length, overlong, status);
        if (cursor == stream[0].fetch.addr && stream[0].latency_candidate && status == STATUS_GOOD &&
            end_block == 0) begin
          latency_t check;
          check.order = order;
          check.due      = stream[0].cycle + 8;
          check.addr     = cursor;
          latency_checks.push_back(check);
        end
        if (status inside {STATUS_MISSING, STATUS_WRONG, STATUS_NO_END}) begin
          frozen = 1;
          break;
        end

        // Serial bookkeeping: the rewrite of each block that the head leaves
        if (mode == MODE_UNKNOWN)
          for (int i = start_block; i <= end_block; i++) stream[i].serial_uncertain = 1;
        next_mode = mode;
        if (mode != MODE_FAST) begin
          stream[end_block].serial_ends[end_offset] = 1'b1;
          if (end_block != start_block || end_offset == 31 || exit_here)
            add_rewrite(start_block, order,
                        (exit_here && end_block == start_block) ? end_offset : -1);
          if (end_block != start_block) begin
            if (exit_here) begin
              // Merge or serial rewrite alike store zeros and the end up to the exit
              stream[end_block].serial_from = 0;
              add_rewrite(end_block, order, end_offset);
            end else begin
              next_mode = entry_mode(end_block);
              if (mode == MODE_UNKNOWN && next_mode != MODE_FAST) next_mode = MODE_UNKNOWN;
              if (next_mode == MODE_FAST) begin
                add_merge(end_block, order, end_offset, mode == MODE_SERIAL);
              end else begin
                stream[end_block].serial_from = 0;
                // The crossing end may have been merged into a word thought good
                if (next_mode == MODE_UNKNOWN) begin
                  stream[end_block].serial_uncertain = 1;
                  add_merge(end_block, order, end_offset, 0);
                end
                if (end_offset == 31) add_rewrite(end_block, order, -1);
              end
            end
          end
        end

        cursor = end_addr + 1;
        if (exit_here) begin
          stream_ended = 1;
          break;
        end

        // Mode of the next instruction; a good word ends a serial episode
        if (mode != MODE_FAST) begin
          if (end_block == start_block) begin
            if (end_offset == 31) begin
              mode_decided  = 0;
              after_unknown = (mode == MODE_UNKNOWN);
            end
          end else if (end_offset == 31) begin
            mode_decided  = 0;
            after_merge   = (next_mode == MODE_FAST);
            after_unknown = (next_mode == MODE_UNKNOWN);
          end else begin
            mode = next_mode;
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Presentation
    // -------------------------------------------------------------------------

    function instr_t take_expected();
      instr_t entry;
      entry = expected.pop_front();
      presented++;
      while (rewrites.size() > 0 && rewrites[0].order <= entry.order)
        apply_rewrite(rewrites.pop_front());
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Restart and flush
    // -------------------------------------------------------------------------

    // Drops the expected instructions from position on, with their rewrites. After a
    // restart the squashed work wrote nothing; after a flush a write may have gone out.
    function void truncate(input int position, input bit squashed = 0);
      longint first;
      first = (position < expected.size()) ? expected[position].order : next_sequence;
      while (expected.size() > position) void'(expected.pop_back());
      for (int i = rewrites.size() - 1; i >= 0; i--) begin
        if (rewrites[i].order >= first) begin
          if (squashed) words[rewrites[i].word_index].pending--;
          else drop_rewrite(rewrites[i]);
          rewrites.delete(i);
        end
      end
      for (int i = latency_checks.size() - 1; i >= 0; i--)
        if (latency_checks[i].order >= first) latency_checks.delete(i);
    endfunction

    // Unpresented instructions at addr, the open stream's cursor last
    function int restart_candidates(input logic [47:0] addr, output int first);
      int total;
      total = 0;
      first = -1;
      foreach (expected[i]) begin
        if (expected[i].addr == addr) begin
          if (first < 0) first = i;
          total++;
        end
      end
      if (stream_open && !stream_ended && !frozen && cursor == addr &&
          (expected.size() == 0 || expected[expected.size()-1].addr != addr)) begin
        if (first < 0) first = expected.size();
        total++;
      end
      return total;
    endfunction

    // Restart seen at the ports: walks the older blocks, younger ones are squashed
    function void restart_seen(input logic [47:0] addr, input longint walk_limit);
      walk_until(walk_limit);
      pending.delete();
      restart_pending  = 1;
      restart_resolved = 0;
      restart_addr     = addr;
    endfunction

    // Places the restart at an expected position (expected.size() for the cursor)
    function void resolve_restart(input int position, input longint rise_cycle);
      int          status;
      longint      keep_a;
      longint      keep_b;
      logic [47:0] squash_from;
      longint      restart_stream;
      squash_from = {restart_addr[47:5], 5'd0};
      if (position < expected.size()) begin
        status          = expected[position].status;
        restart_segment = expected[position].segment;
        restart_index   = expected[position].index;
        keep_a          = expected[position].block_cycle;
        keep_b          = expected[position].end_block_cycle;
      end else begin
        int block_index;
        block_index     = stream_block(cursor);
        status          = (mode == MODE_FAST) ? STATUS_UNKNOWN : STATUS_SERIAL;
        restart_segment = stream[block_index].fetch.segment;
        restart_index   = stream[block_index].fetch.index;
        keep_a          = stream[block_index].cycle;
        keep_b          = (block_index + 1 < stream.size()) ? stream[block_index+1].cycle : keep_a;
      end
      case (status)
        STATUS_MISSING: count(REG_MISSING, 1, -1);
        STATUS_WRONG:   count(REG_WRONG, 1, -1);
        STATUS_UNKNOWN, STATUS_NO_END: begin
          count(REG_MISSING, 0, -1);
          count(REG_WRONG, 0, -1);
        end
        STATUS_GOOD:
          error($sformatf("restart at %h, whose stored marks are valid and true", restart_addr));
        STATUS_MARKED:
          error($sformatf("restart at %h, whose marks give a length with the check off",
                          restart_addr));
        default:
          error($sformatf("restart at %h, an instruction of serial decode", restart_addr));
      endcase
      // Younger blocks in flight may or may not have been counted
      uncertain_blocks(rise_cycle - 10, rise_cycle, keep_a, keep_b);
      restart_stream = (position < expected.size()) ? expected[position].stream : stream_id;
      truncate(position, 1);

      // Optional instructions of an older stream were dropped at its redirect
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].optional && expected[i].stream != restart_stream) begin
          for (int r = rewrites.size() - 1; r >= 0; r--)
            if (rewrites[r].order == expected[i].order) begin
              drop_rewrite(rewrites[r]);
              rewrites.delete(r);
            end
          expected.delete(i);
        end
      end
      close_stream(squash_from);
      restart_resolved = 1;
    endfunction

    function void flush();
      uncertain_blocks(now_cycle - 4, now_cycle - 1, -1, -1);
      truncate(0);
      pending.delete();
      close_stream();
      last_mode = MODE_FAST;
      restart_pending  = 0;
      restart_resolved = 0;
    endfunction

  endclass

endpackage
