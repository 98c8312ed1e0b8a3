// Splitter reference model

`timescale 1ns/1ps

package splitseq_ref_pkg;

  localparam int EUS = 4;
  localparam int SLOTS = 8;
  localparam int BYTES = 4096;
  localparam int IMEM_WORDS = 512;

  typedef struct {
    bit [255:0] src0;
    bit [255:0] src1;
    bit [31:0] known0;
    bit [31:0] known1;
    bit [13:0] ctrl;
    int src0_register;
    int sends_before;
    bit thread_end;
    int address;
  } alu_expect_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] known;
    bit [31:0] desc;
    bit [6:0] rreg;
    bit [2:0] rlen;
    bit last;
    bit thread_end;
    int address;
  } send_expect_t;

  typedef struct {
    bit legal;
    bit is_send;
    bit eot;
    bit [7:0] opcode;
    bit dword;
    int esize;
    int channels;
    int passes;
    int pass_channels;
    int src_reg [2];
    int src_sub [2];
    int src_h [2];
    int src_w [2];
    int src_v [2];
    int dst_reg;
    int dst_sub;
    int dst_h;
    int payload_reg;
    int mlen;
    int rreg;
    int rlen;
    bit [31:0] desc;
  } decoded_t;

  // Hash for data that both sides derive
  function automatic bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Return beat contents
  function automatic bit [255:0] return_data(int eu, int thread, bit [31:0] desc, int register);
    bit [255:0] data;
    bit [31:0] key;
    key = mix32(desc ^ {18'd0, eu[1:0], thread[2:0], register[6:0], 2'd0});
    for (int w = 0; w < 8; w++)
      data[w*32 +: 32] = mix32(key + w);
    return data;
  endfunction

  // Partial returns when desc[31] is set
  function automatic bit [31:0] return_be(int eu, int thread, bit [31:0] desc, int register);
    bit [31:0] hash;
    if (!desc[31])
      return '1;
    hash = mix32(desc + 32'h9e3779b9 * (register + 1) + eu * 8 + thread);
    case (hash[2:0])
      0: return '1;
      1: return 32'h0000ffff;
      2: return 32'hffff0000;
      3: return 32'h00f0000f;
      default: return mix32(hash) | 32'h1;
    endcase
  endfunction

  // Bench ALU: opcode[1:0] selects sub, add, xor, mov per element
  function automatic bit [255:0] alu_result(bit [7:0] opcode, bit dword, bit [255:0] a, bit [255:0] b);
    bit [255:0] result;
    if (dword) begin
      for (int lane = 0; lane < 8; lane++) begin
        bit [31:0] x;
        bit [31:0] y;
        x = a[lane*32 +: 32];
        y = b[lane*32 +: 32];
        case (opcode[1:0])
          0: result[lane*32 +: 32] = x - y;
          1: result[lane*32 +: 32] = x + y;
          2: result[lane*32 +: 32] = x ^ y;
          default: result[lane*32 +: 32] = x;
        endcase
      end
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        bit [15:0] x;
        bit [15:0] y;
        x = a[lane*16 +: 16];
        y = b[lane*16 +: 16];
        case (opcode[1:0])
          0: result[lane*16 +: 16] = x - y;
          1: result[lane*16 +: 16] = x + y;
          2: result[lane*16 +: 16] = x ^ y;
          default: result[lane*16 +: 16] = x;
        endcase
      end
    end
    return result;
  endfunction

  // Result byte enables of the count-th pass of a thread slot since reset
  function automatic bit [31:0] alu_be(int seed, int eu, int thread, int count, int partial_pct);
    bit [31:0] hash;
    bit [31:0] pattern;
    hash = mix32(seed * 32'h01000193 ^ mix32(eu * 8 + thread) ^ mix32(count + 32'h5bd1e995));
    if ((hash % 100) >= partial_pct)
      return '1;
    pattern = mix32(hash);
    case (pattern[1:0])
      0: return mix32(pattern);
      1: return 32'h0000ffff;
      2: return 32'h0f0f0f0f;
      default: return ~(32'h1 << pattern[8:4]);
    endcase
  endfunction

  // Result byte enables chosen by opcode bits 6 and 5, and bits 4 to 0 for a single byte, for runs that
  // set the mask of each instruction
  function automatic bit [31:0] opcode_be(bit [7:0] opcode);
    case (opcode[6:5])
      2'b01: return 32'h0000ffff;
      2'b10: return 32'hffff0000;
      2'b11: return 32'h1 << opcode[4:0];
      default: return '1;
    endcase
  endfunction

  // Source region byte address of instruction channel c
  function automatic int source_address(decoded_t d, int s, int c);
    return 32 * d.src_reg[s] + d.src_sub[s]
         + ((c / d.src_w[s]) * d.src_v[s] + (c % d.src_w[s]) * d.src_h[s]) * d.esize;
  endfunction

  function automatic int destination_address(decoded_t d, int c);
    return 32 * d.dst_reg + d.dst_sub + c * d.dst_h * d.esize;
  endfunction

  // Check the registers that one region of one pass touches
  function automatic bit region_fits(int first_byte [32], int count, int esize);
    int low;
    int high;
    low = -1;
    high = -1;
    for (int i = 0; i < count; i++) begin
      int register;
      if (first_byte[i] + esize - 1 > BYTES - 1)
        return 0;
      register = first_byte[i] / 32;
      if (low < 0) begin
        low = register;
        high = register;
      end else if (register < low) begin
        low = register;
      end else if (register > high) begin
        high = register;
      end
    end
    return (high - low) <= 1;
  endfunction

  function automatic decoded_t decode(bit [127:0] word);
    decoded_t d;
    bit [31:0] region [2];
    int code_h [4];
    int code_v [7];
    code_h = '{0, 1, 2, 4};
    code_v = '{0, 1, 2, 4, 8, 16, 32};

    // Fields
    d.opcode = word[7:0];
    d.dword = word[10];
    d.eot = word[11];
    d.dst_reg = word[18:12];
    d.dst_sub = word[23:19];
    d.desc = word[127:96];
    d.esize = d.dword ? 4 : 2;
    d.is_send = d.opcode == 8'h80;
    d.legal = 1;
    region[0] = word[63:32];
    region[1] = word[95:64];
    if (!(d.is_send || (d.opcode >= 8'h01 && d.opcode <= 8'h7f)))
      d.legal = 0;
    if (word[9:8] == 2'd3)
      d.legal = 0;
    d.channels = 8 << word[9:8];

    // SEND
    if (d.is_send) begin
      d.payload_reg = region[0][6:0];
      d.mlen = region[1][2:0];
      d.rreg = d.dst_reg;
      d.rlen = d.dst_sub % 8;
      d.passes = d.mlen;
      if (d.mlen < 1 || d.mlen > 4)
        d.legal = 0;
      if (d.rlen > 4)
        d.legal = 0;
      if (d.payload_reg + d.mlen - 1 > 127)
        d.legal = 0;
      if (d.rlen > 0 && d.rreg + d.rlen - 1 > 127)
        d.legal = 0;
      if (d.eot && d.rlen > 0)
        d.legal = 0;
      return d;
    end

    // ALU codes
    if (word[25:24] == 2'd0)
      d.legal = 0;
    d.dst_h = 1 << (word[25:24] - 1);
    for (int s = 0; s < 2; s++) begin
      d.src_reg[s] = region[s][6:0];
      d.src_sub[s] = region[s][11:7];
      d.src_h[s] = code_h[region[s][13:12]];
      if (region[s][16:14] > 4)
        d.legal = 0;
      d.src_w[s] = 1 << (region[s][16:14] > 4 ? 0 : region[s][16:14]);
      if (region[s][20:17] > 6)
        d.legal = 0;
      d.src_v[s] = code_v[region[s][20:17] > 6 ? 0 : region[s][20:17]];
      if (d.src_sub[s] % d.esize != 0)
        d.legal = 0;
    end
    if (d.dst_sub % d.esize != 0)
      d.legal = 0;
    if (!d.legal)
      return d;

    // Passes and their regions
    if (d.dword) begin
      d.pass_channels = 8;
      d.passes = d.channels / 8;
    end else begin
      d.pass_channels = d.channels == 8 ? 8 : 16;
      d.passes = d.channels == 8 ? 1 : d.channels / 16;
    end
    for (int p = 0; p < d.passes; p++) begin
      int first_byte [32];
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < d.pass_channels; i++)
          first_byte[i] = source_address(d, s, p * d.pass_channels + i);
        if (!region_fits(first_byte, d.pass_channels, d.esize))
          d.legal = 0;
      end
      for (int i = 0; i < d.pass_channels; i++)
        first_byte[i] = destination_address(d, p * d.pass_channels + i);
      if (!region_fits(first_byte, d.pass_channels, d.esize))
        d.legal = 0;
    end
    return d;
  endfunction

  // Instruction words and programs
  // Static methods are compiled once, where module functions would be copied into every caller.
  class isa;

    static function bit [31:0] region(int register, int sub, int h_code, int w_code, int v_code);
      return {11'd0, v_code[3:0], w_code[2:0], h_code[1:0], sub[4:0], register[6:0]};
    endfunction

    static function bit [31:0] rows(int register, bit dword);
      return dword ? region(register, 0, 1, 3, 4) : region(register, 0, 1, 4, 5);
    endfunction

    static function bit [127:0] alu(int opcode, int size, bit dword, int dst, bit [31:0] src0,
                                    bit [31:0] src1, bit eot = 0, int dst_sub = 0, int dst_h_code = 1);
      return {32'd0, src1, src0, 6'd0, dst_h_code[1:0], dst_sub[4:0], dst[6:0], eot, dword, size[1:0],
              opcode[7:0]};
    endfunction

    static function bit [127:0] send(int payload, int mlen, int rreg, int rlen, bit [31:0] desc,
                                     bit eot = 0);
      return {desc, 29'd0, mlen[2:0], 25'd0, payload[6:0], 6'd0, 2'd1, 2'd0, rlen[2:0], rreg[6:0], eot,
              3'd0, 8'h80};
    endfunction

    // Load r0 to r31 of a slot with full or partial returns
    static function void add_load_program(ref bit [127:0] words [$], input bit partial);
      for (int g = 0; g < 8; g++)
        words.push_back(send(127, 1, 4 * g, 4, {partial, 1'b0, 30'($urandom)}));
      words.push_back(send(127, 1, 0, 0, 32'h1, 1));
    endfunction

    static function void add_dump_program(ref bit [127:0] words [$], input int first, input int count);
      for (int g = 0; g < count; g++)
        words.push_back(send(first + 4 * g, 4, 0, 0, 32'h00d0_0000 + g, g == count - 1));
    endfunction

    // Legal random instruction over r0 to r(span-1)
    static function bit [127:0] random_instruction(int span, int send_pct, int illegal_pct);
      bit [127:0] word;
      if (($urandom % 100) < send_pct) begin
        int mlen;
        int rlen;
        mlen = 1 + $urandom % 4;
        rlen = $urandom % 5;
        return send($urandom % (span - mlen + 1), mlen, $urandom % (span - 4), rlen,
                    {1'($urandom), 1'b0, 30'($urandom)});
      end
      if (($urandom % 100) < illegal_pct)
        return {$urandom, $urandom, $urandom, $urandom};
      for (int attempt = 0; attempt < 40; attempt++) begin
        int size;
        bit dword;
        int esize;
        bit [31:0] source [2];
        size = $urandom % 3;
        dword = $urandom % 2;
        esize = dword ? 4 : 2;
        for (int s = 0; s < 2; s++) begin
          int style;
          int register;
          style = $urandom % 10;
          register = $urandom % (span - 2);
          if (style < 5)
            source[s] = rows(register, dword);
          else if (style < 7)
            source[s] = region(register, esize * ($urandom % (32 / esize)), 0, 0, 0);
          else
            source[s] = region(register, esize * ($urandom % (32 / esize)), $urandom % 4, $urandom % 5,
                               $urandom % 7);
        end
        word = alu(1 + $urandom % 127, size, dword, $urandom % (span - 2), source[0], source[1], 0,
                   ($urandom % 3 == 0) ? esize * ($urandom % (32 / esize)) : 0,
                   ($urandom % 3 == 0) ? 1 + $urandom % 3 : 1);
        if (decode(word).legal)
          return word;
      end
      return alu(1 + $urandom % 127, 0, 1, $urandom % span, rows(0, 1), rows(1, 1));
    endfunction

    static function void add_random_program(ref bit [127:0] words [$], input int length, input int span,
                                           input int send_pct, input int illegal_pct);
      for (int i = 0; i < length - 1; i++)
        words.push_back(random_instruction(span, send_pct, illegal_pct));
      if ($urandom % 2)
        words.push_back(send($urandom % (span - 4), 1 + $urandom % 4, 0, 0, $urandom, 1));
      else
        words.push_back(alu(3, 2, 1, $urandom % (span - 4), rows(0, 1), rows(0, 1), 1));
    endfunction

  endclass

  // Register files, expectations and error bits
  class reference_model;
    bit [7:0] mem [EUS][SLOTS][BYTES];
    bit known [EUS][SLOTS][BYTES];
    alu_expect_t alu_queue [EUS][SLOTS][$];
    send_expect_t send_queue [EUS][SLOTS][$];
    int alu_count [EUS][SLOTS];
    int threads_running [EUS][SLOTS];
    bit [3:0] illegal_seen;
    bit [127:0] imem [IMEM_WORDS];
    int seed;
    int partial_pct;
    bit be_by_opcode;

    function new();
      seed = 1;
      partial_pct = 0;
      be_by_opcode = 0;
      illegal_seen = 0;
      forget_all();
    endfunction

    // Mark every register unknown and drop every expectation
    function void forget_all();
      for (int eu = 0; eu < EUS; eu++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int b = 0; b < BYTES; b++)
            known[eu][slot][b] = 0;
          alu_queue[eu][slot].delete();
          send_queue[eu][slot].delete();
          alu_count[eu][slot] = 0;
          threads_running[eu][slot] = 0;
        end
    endfunction

    function bit idle();
      for (int eu = 0; eu < EUS; eu++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (alu_queue[eu][slot].size() != 0 || send_queue[eu][slot].size() != 0)
            return 0;
      return 1;
    endfunction

    function bit slot_idle(int eu, int slot);
      return alu_queue[eu][slot].size() == 0 && send_queue[eu][slot].size() == 0
          && threads_running[eu][slot] == 0;
    endfunction

    // Bytes of one register with their known flags
    function void read_register(int eu, int slot, int register, output bit [255:0] data,
                                output bit [31:0] known_bytes);
      for (int k = 0; k < 32; k++) begin
        data[k*8 +: 8] = mem[eu][slot][register*32 + k];
        known_bytes[k] = known[eu][slot][register*32 + k];
      end
    endfunction

    function void write_byte(int eu, int slot, int address, bit [7:0] value, bit value_known);
      mem[eu][slot][address] = value;
      known[eu][slot][address] = value_known;
    endfunction

    // Run one thread from ip to its EOT; returns 1 if it has an item that is seen at a port
    function bit run_thread(int eu, int slot, int ip);
      int address;
      int sends_before;
      int last_kind;
      address = ip;
      sends_before = 0;
      last_kind = 0;
      for (int step = 0; step < IMEM_WORDS; step++) begin
        decoded_t d;
        d = decode(imem[address]);
        if (!d.legal) begin
          illegal_seen[eu] = 1;
        end else if (d.is_send) begin
          run_send(eu, slot, d, address);
          sends_before += d.mlen;
          last_kind = 2;
        end else begin
          for (int p = 0; p < d.passes; p++) begin
            run_pass(eu, slot, d, p, address, sends_before);
            sends_before = 0;
          end
          last_kind = 1;
        end
        if (d.eot)
          break;
        address = (address + 1) % IMEM_WORDS;
      end

      // Mark the last item that shows at a port
      if (last_kind == 1)
        alu_queue[eu][slot][alu_queue[eu][slot].size() - 1].thread_end = 1;
      else if (last_kind == 2)
        send_queue[eu][slot][send_queue[eu][slot].size() - 1].thread_end = 1;
      if (last_kind != 0)
        threads_running[eu][slot]++;
      return last_kind != 0;
    endfunction

    function void run_send(int eu, int slot, decoded_t d, int address);
      for (int j = 0; j < d.mlen; j++) begin
        send_expect_t beat;
        read_register(eu, slot, d.payload_reg + j, beat.data, beat.known);
        beat.desc = d.desc;
        beat.rreg = d.rreg;
        beat.rlen = d.rlen;
        beat.last = j == d.mlen - 1;
        beat.thread_end = 0;
        beat.address = address;
        send_queue[eu][slot].push_back(beat);
      end

      // The response lands before any later pass touches its range
      for (int r = d.rreg; r < d.rreg + d.rlen; r++) begin
        bit [255:0] data;
        bit [31:0] enables;
        data = return_data(eu, slot, d.desc, r);
        enables = return_be(eu, slot, d.desc, r);
        for (int k = 0; k < 32; k++)
          if (enables[k])
            write_byte(eu, slot, r*32 + k, data[k*8 +: 8], 1);
      end
    endfunction

    function void run_pass(int eu, int slot, decoded_t d, int p, int address, int sends_before);
      alu_expect_t item;
      bit [255:0] result;
      bit [31:0] enables;
      bit [31:0] result_known;

      // Gather operands
      item.src0 = '0;
      item.src1 = '0;
      item.known0 = '1;
      item.known1 = '1;
      for (int i = 0; i < d.pass_channels; i++) begin
        int c;
        c = p * d.pass_channels + i;
        for (int k = 0; k < d.esize; k++) begin
          int a0;
          int a1;
          a0 = source_address(d, 0, c) + k;
          a1 = source_address(d, 1, c) + k;
          item.src0[(i*d.esize + k)*8 +: 8] = mem[eu][slot][a0];
          item.known0[i*d.esize + k] = known[eu][slot][a0];
          item.src1[(i*d.esize + k)*8 +: 8] = mem[eu][slot][a1];
          item.known1[i*d.esize + k] = known[eu][slot][a1];
        end
      end
      item.ctrl = {slot[2:0], p[1:0], d.dword, d.opcode};
      item.src0_register = source_address(d, 0, p * d.pass_channels) / 32;
      item.sends_before = sends_before;
      item.thread_end = 0;
      item.address = address;
      alu_queue[eu][slot].push_back(item);

      // Result and known elements
      result = alu_result(d.opcode, d.dword, item.src0, item.src1);
      enables = be_by_opcode ? opcode_be(d.opcode) : alu_be(seed, eu, slot, alu_count[eu][slot], partial_pct);
      alu_count[eu][slot]++;
      for (int i = 0; i < 32 / d.esize; i++) begin
        bit lane_known;
        lane_known = 1;
        for (int k = 0; k < d.esize; k++) begin
          if (!item.known0[i*d.esize + k])
            lane_known = 0;
          if (d.opcode[1:0] != 2'd3 && !item.known1[i*d.esize + k])
            lane_known = 0;
        end
        for (int k = 0; k < d.esize; k++)
          result_known[i*d.esize + k] = lane_known;
      end

      // Scatter into the destination
      for (int i = 0; i < d.pass_channels; i++) begin
        int c;
        c = p * d.pass_channels + i;
        for (int k = 0; k < d.esize; k++)
          if (enables[i*d.esize + k])
            write_byte(eu, slot, destination_address(d, c) + k, result[(i*d.esize + k)*8 +: 8],
                       result_known[i*d.esize + k]);
      end
    endfunction

    // Count of passes still expected on one EU
    function int pending(int eu);
      int total;
      total = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        total += alu_queue[eu][slot].size() + send_queue[eu][slot].size();
      return total;
    endfunction
  endclass

endpackage
