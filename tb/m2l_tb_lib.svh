// Reference arithmetic and stimulus library

// Everything lives in one class of static members, so that each routine is
// compiled once however often the testbench calls it.
class m2l_lib;

  // Random numbers
  // Each stream has its own state so that the stimulus does not depend on the
  // order in which the simulator runs processes of one time step.
  localparam int RNG_STIM   = 0;
  localparam int RNG_CHARGE = 1;
  localparam int RNG_RESULT = 2;
  localparam int RNG_STREAM = 3;

  static logic [63:0] rng_state [4] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03,
                                64'hA076_1D64_78BD_642F, 64'hE703_7ED1_A0B4_28DB};

  static function void rng_seed(int seed);
    for (int s = 0; s < 4; s++) begin
      rng_state[s] = rng_state[s] ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D) ^ 64'(s + 1);
      if (rng_state[s] == 0) rng_state[s] = 64'h1;
    end
  endfunction

  static function logic [31:0] rand32(int s);
    logic [63:0] x;
    x = rng_state[s];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state[s] = x;
    return x[63:32];
  endfunction

  static function int rand_range(int s, int lo, int hi);
    logic [31:0] span;
    span = 32'(hi - lo + 1);
    return lo + int'(rand32(s) % span);
  endfunction

  static function bit rand_pct(int s, int pct);
    return rand_range(s, 0, 99) < pct;
  endfunction

  static function logic [255:0] rand256(int s);
    logic [255:0] v;
    for (int n = 0; n < 8; n++) v[32*n +: 32] = rand32(s);
    return v;
  endfunction

  // Rounding and saturation
  static function longint rnd(longint x, int n);
    longint bias;
    if (n == 0) return x;
    bias = (longint'(1) <<< (n - 1)) - ((x < 0) ? 1 : 0);
    return (x + bias) >>> n;
  endfunction

  static function longint sat16(longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return x;
  endfunction

  static function longint sat32(longint x);
    if (x > 64'sd2147483647) return 64'sd2147483647;
    if (x < -64'sd2147483648) return -64'sd2147483648;
    return x;
  endfunction

  // Offset library
  // Entry e holds the 263 beats of one offset at lib_beat[263*e +: 263].
  localparam int NBEATS = 263;
  localparam int LIB_SIZE = 160;

  static logic [255:0] lib_beat [LIB_SIZE*NBEATS];
  static int lib_next = 0;

  static function int lib_alloc();
    if (lib_next >= LIB_SIZE) begin
      $display("BENCH FAIL offset library full");
      $finish;
    end
    lib_next++;
    return lib_next - 1;
  endfunction

  static function longint slot16(logic [255:0] word, int slot);
    logic signed [15:0] v;
    v = word[16*slot +: 16];
    return longint'(v);
  endfunction

  static function int hdr_rank(int e);
    logic [255:0] h;
    h = lib_beat[NBEATS*e + 262];
    return int'(h[20:16]) + 1;
  endfunction

  static function int hdr_code(int e);
    logic [255:0] h;
    h = lib_beat[NBEATS*e + 262];
    return int'(h[15:0]);
  endfunction

  static function logic [31:0] hdr_shift_reg(int e);
    logic [255:0] h;
    h = lib_beat[NBEATS*e + 262];
    return {3'd0, h[20:16], 3'd0, h[44:40], 3'd0, h[36:32], 3'd0, h[28:24]};
  endfunction

  // Bank word mapping
  // Passes are given by their size in ranks: 16 full, 8 half, 4 quarter,
  // 2 eighth and 1 sixteenth. The blocks of four go first, by rank / 4, and
  // the ranks left over after them follow, by rank mod 4. Rank 25 and rank 32
  // are the exceptions of the pass table.
  localparam int BLOCK_PASSES [8][3] = '{'{0, 0, 0}, '{4, 0, 0}, '{4, 4, 0}, '{8, 4, 0},
                                         '{8, 4, 4}, '{16, 4, 0}, '{16, 8, 0}, '{16, 8, 4}};
  localparam int REST_PASSES [4][2] = '{'{0, 0}, '{1, 0}, '{2, 0}, '{2, 1}};
  localparam int MAX_PASSES = 6;

  // V passes of a pair in order; returns their number
  static function int v_pass_list(int rank, output int sizes [MAX_PASSES]);
    int n;
    n = 0;
    foreach (sizes[s]) sizes[s] = 0;
    if (rank < 1 || rank > 32) begin
      $display("BENCH FAIL no V passes at rank %0d", rank);
      $finish;
    end
    if (rank == 32) begin
      sizes[0] = 16;
      sizes[1] = 16;
      return 2;
    end
    if (rank == 25) begin
      sizes = '{16, 4, 4, 1, 0, 0};
      return 4;
    end
    for (int b = 0; b < 3; b++)
      if (BLOCK_PASSES[rank / 4][b] != 0) begin
        sizes[n] = BLOCK_PASSES[rank / 4][b];
        n++;
      end
    for (int b = 0; b < 2; b++)
      if (REST_PASSES[rank % 4][b] != 0) begin
        sizes[n] = REST_PASSES[rank % 4][b];
        n++;
      end
    return n;
  endfunction

  // V pass that holds rank k, as its first rank and its size
  static function void v_pass(int rank, int k, output int first, output int size);
    int sizes [MAX_PASSES];
    int count, start;
    count = v_pass_list(rank, sizes);
    first = -1;
    size = 0;
    start = 0;
    for (int n = 0; n < count; n++) begin
      if (k >= start && k < start + sizes[n]) begin
        first = start;
        size = sizes[n];
      end
      start += sizes[n];
    end
    if (first < 0 || start != rank) begin
      $display("BENCH FAIL rank %0d is in no V pass at rank %0d (passes cover %0d ranks)", k, rank, start);
      $finish;
    end
  endfunction

  // First rank of the last V pass
  static function int last_pass_rank(int rank);
    int first, size;
    v_pass(rank, rank - 1, first, size);
    return first;
  endfunction

  // Bank, cycle of the pass and lane member that carry Vt[k][j]
  static function void vt_place(int rank, int k, int j, output int bank, output int t,
                                output int member);
    int first, size, d;
    v_pass(rank, k, first, size);
    d = k - first;
    case (size)
      16: begin
        bank = d / 4;
        member = d % 4;
        t = j;
      end
      8: begin
        bank = 2 * (j / 32) + d / 4;
        member = d % 4;
        t = j % 32;
      end
      4: begin
        bank = j / 16;
        member = d;
        t = j % 16;
      end
      // Members 0 and 3 take the first rank, 1 and 2 the second, and
      // members 2 and 3 the upper eight nodes of the group
      2: begin
        bank = j / 16;
        member = ((j % 16) / 8 == 0) ? d : 3 - d;
        t = j % 8;
      end
      default: begin
        bank = j / 16;
        member = (j % 16) / 4;
        t = j % 4;
      end
    endcase
  endfunction

  static function int vt_beat(int rank, int k, int j);
    int first, size, bank, t, member;
    v_pass(rank, k, first, size);
    vt_place(rank, k, j, bank, t, member);
    return 64 * bank + first + t / 4;
  endfunction

  static function int vt_slot(int rank, int k, int j);
    int bank, t, member;
    vt_place(rank, k, j, bank, t, member);
    return 4 * (t % 4) + member;
  endfunction

  // U passes are packed back to back: position u * rank + k of the U stage
  static function int ut_beat(int rank, int k, int i);
    int position;
    position = (i / 16) * rank + k;
    return 64 * ((i % 16) / 4) + 32 + position / 4;
  endfunction

  static function int ut_slot(int rank, int k, int i);
    int position;
    position = (i / 16) * rank + k;
    return 4 * (position % 4) + i % 4;
  endfunction

  // Count the factor slots of a rank that fall outside words 0 to rank - 1
  // and 32 to 32 + rank - 1 of their bank, or share a slot
  static function int check_word_map(int rank);
    bit used [256][16];
    int beat, slot, faults;
    faults = 0;
    foreach (used[b, f]) used[b][f] = 1'b0;
    for (int k = 0; k < rank; k++) begin
      for (int n = 0; n < 64; n++) begin
        beat = vt_beat(rank, k, n);
        slot = vt_slot(rank, k, n);
        if (beat < 0 || beat > 255 || beat % 64 >= rank || slot < 0 || slot > 15 || used[beat][slot]) faults++;
        else used[beat][slot] = 1'b1;
        beat = ut_beat(rank, k, n);
        slot = ut_slot(rank, k, n);
        if (beat < 0 || beat > 255 || beat % 64 < 32 || beat % 64 >= 32 + rank || slot < 0 || slot > 15 ||
            used[beat][slot])
          faults++;
        else used[beat][slot] = 1'b1;
      end
    end
    return faults;
  endfunction

  static function longint lib_vt(int e, int k, int j);
    int rank;
    rank = hdr_rank(e);
    return slot16(lib_beat[NBEATS*e + vt_beat(rank, k, j)], vt_slot(rank, k, j));
  endfunction

  static function longint lib_ut(int e, int k, int i);
    int rank;
    rank = hdr_rank(e);
    return slot16(lib_beat[NBEATS*e + ut_beat(rank, k, i)], ut_slot(rank, k, i));
  endfunction

  static function longint lib_sigma(int e, int k);
    return slot16(lib_beat[NBEATS*e + 256 + k / 16], k % 16);
  endfunction

  static function longint lib_weight(int e, int j);
    return slot16(lib_beat[NBEATS*e + 258 + j / 16], j % 16);
  endfunction

  // Pair records
  // Kinds: a pair with 16 charge beats, a release, a vector cut off after
  // pr_nbeats beats, and a stray beat with chg_first low.
  localparam int PAIR_MAX = 2048;
  localparam int KIND_PAIR = 0;
  localparam int KIND_RELEASE = 1;
  localparam int KIND_PARTIAL = 2;
  localparam int KIND_STRAY = 3;

  static logic [63:0] pr_chg [PAIR_MAX*16];
  static logic [63:0] pr_exp [PAIR_MAX*32];
  static int          pr_kind [PAIR_MAX];
  static int          pr_entry [PAIR_MAX];
  static int          pr_nbeats [PAIR_MAX];
  static logic [15:0] pr_tid [PAIR_MAX];
  static bit          pr_tag [PAIR_MAX];
  static bit          pr_last [PAIR_MAX];
  static longint      pr_done_cycle [PAIR_MAX];
  static realtime     pr_done_time [PAIR_MAX];
  static int pr_next = 0;

  static function int pair_alloc(int kind);
    int p;
    if (pr_next >= PAIR_MAX) begin
      $display("BENCH FAIL pair records full");
      $finish;
    end
    p = pr_next;
    pr_next++;
    pr_kind[p] = kind;
    pr_entry[p] = -1;
    pr_nbeats[p] = (kind == KIND_PAIR) ? 16 : 1;
    pr_tid[p] = 16'(p);
    pr_tag[p] = 1'b0;
    pr_last[p] = 1'b0;
    pr_done_cycle[p] = -1;
    return p;
  endfunction

  static function logic [18:0] pair_desc(int p);
    return {pr_kind[p] == KIND_RELEASE, pr_last[p], pr_tag[p], pr_tid[p]};
  endfunction

  // Reference of the arithmetic table
  // scale_pair gives s[k] of pair p on library entry e in pr_scaled, and
  // ref_pair the 32 result beats of p in pr_exp.
  static longint pr_scaled [PAIR_MAX*32];

  static function void scale_pair(int p, int e);
    longint wq [64];
    longint acc, tn;
    int rank, v_shift, s_shift;
    logic [255:0] h;
    logic signed [15:0] q;

    h = lib_beat[NBEATS*e + 262];
    rank = int'(h[20:16]) + 1;
    v_shift = int'(h[28:24]);
    s_shift = int'(h[36:32]);

    for (int j = 0; j < 64; j++) begin
      q = pr_chg[16*p + j / 4][16*(j % 4) +: 16];
      wq[j] = sat16(rnd(lib_weight(e, j) * longint'(q), 15));
    end

    for (int k = 0; k < 32; k++) begin
      pr_scaled[32*p + k] = 0;
      if (k < rank) begin
        acc = 0;
        for (int j = 0; j < 64; j++) acc += lib_vt(e, k, j) * wq[j];
        tn = sat16(rnd(acc, v_shift));
        pr_scaled[32*p + k] = sat16(rnd(lib_sigma(e, k) * tn, s_shift));
      end
    end
  endfunction

  static function void ref_pair(int p, int e);
    longint acc, out0, out1;
    int rank, o_shift;
    logic [255:0] h;

    h = lib_beat[NBEATS*e + 262];
    rank = int'(h[20:16]) + 1;
    o_shift = int'(h[44:40]);
    scale_pair(p, e);

    for (int n = 0; n < 32; n++) begin
      acc = 0;
      for (int k = 0; k < rank; k++) acc += lib_ut(e, k, 2*n) * pr_scaled[32*p + k];
      out0 = sat32(rnd(acc, o_shift));
      acc = 0;
      for (int k = 0; k < rank; k++) acc += lib_ut(e, k, 2*n + 1) * pr_scaled[32*p + k];
      out1 = sat32(rnd(acc, o_shift));
      pr_exp[32*p + n] = {out1[31:0], out0[31:0]};
    end
  endfunction

  // Random offsets and charges
  // Styles: 0 full range, 1 small values, 2 extremes and signs, 3 large magnitudes.
  static function logic [15:0] rand_value(int style);
    int pick;
    case (style)
      1: return 16'(rand_range(RNG_STIM, -300, 300));
      2: begin
        pick = rand_range(RNG_STIM, 0, 6);
        case (pick)
          0: return 16'h8000;
          1: return 16'h7FFF;
          2: return 16'hFFFF;
          3: return 16'h0001;
          4: return 16'h0000;
          5: return 16'h8001;
          default: return rand32(RNG_STIM) >> 16;
        endcase
      end
      3: begin
        if (rand32(RNG_STIM) & 1) return {2'b01, 14'(rand32(RNG_STIM))};
        return {2'b10, 14'(rand32(RNG_STIM))};
      end
      default: return rand32(RNG_STIM) >> 16;
    endcase
  endfunction

  static function logic [255:0] make_header(int code, int rank, int v_shift, int s_shift,
                                               int o_shift, bit noise);
    logic [255:0] h;
    h = noise ? rand256(RNG_STIM) : '0;
    h[15:0] = 16'(code);
    h[20:16] = 5'(rank - 1);
    h[28:24] = 5'(v_shift);
    h[36:32] = 5'(s_shift);
    h[44:40] = 5'(o_shift);
    return h;
  endfunction

  static function void gen_offset(int e, int rank, int v_shift, int s_shift, int o_shift,
                                     int style);
    logic [255:0] word;
    for (int b = 0; b < 262; b++) begin
      for (int f = 0; f < 16; f++) word[16*f +: 16] = rand_value(style);
      lib_beat[NBEATS*e + b] = word;
    end
    lib_beat[NBEATS*e + 262] = make_header(rand_range(RNG_STIM, 0, 65535), rank, v_shift,
                                           s_shift, o_shift, 1'b1);
  endfunction

  // Pick shifts that keep most results in range, with some saturation and
  // the extreme shift values now and then.
  static function int new_random_offset(int rank);
    int e, style, v_shift, s_shift, o_shift;
    e = lib_alloc();
    style = rand_range(RNG_STIM, 0, 3);
    v_shift = rand_range(RNG_STIM, 12, 22);
    s_shift = rand_range(RNG_STIM, 10, 18);
    o_shift = rand_range(RNG_STIM, 0, 12);
    if (style == 1) begin
      v_shift = rand_range(RNG_STIM, 4, 14);
      s_shift = rand_range(RNG_STIM, 4, 15);
    end
    if (rand_pct(RNG_STIM, 8)) v_shift = rand_pct(RNG_STIM, 50) ? 0 : 31;
    if (rand_pct(RNG_STIM, 8)) s_shift = rand_pct(RNG_STIM, 50) ? 0 : 31;
    if (rand_pct(RNG_STIM, 8)) o_shift = rand_pct(RNG_STIM, 50) ? 0 : 31;
    gen_offset(e, rank, v_shift, s_shift, o_shift, style);
    return e;
  endfunction

  static function int new_random_pair(int e);
    int p, style;
    p = pair_alloc(KIND_PAIR);
    style = rand_range(RNG_STIM, 0, 3);
    for (int n = 0; n < 16; n++)
      for (int m = 0; m < 4; m++) pr_chg[16*p + n][16*m +: 16] = rand_value(style);
    pr_entry[p] = e;
    pr_tid[p] = 16'(rand32(RNG_STIM));
    ref_pair(p, e);
    return p;
  endfunction

  // Copy of a pair record, for a second use of the same charges
  static function int copy_pair(int from);
    int p;
    p = pair_alloc(pr_kind[from]);
    for (int n = 0; n < 16; n++) pr_chg[16*p + n] = pr_chg[16*from + n];
    for (int n = 0; n < 32; n++) pr_exp[32*p + n] = pr_exp[32*from + n];
    pr_entry[p] = pr_entry[from];
    pr_tid[p] = pr_tid[from];
    pr_nbeats[p] = pr_nbeats[from];
    return p;
  endfunction

  static function int new_release(bit tag);
    int p;
    p = pair_alloc(KIND_RELEASE);
    pr_tag[p] = tag;
    pr_tid[p] = 16'(rand32(RNG_STIM));
    return p;
  endfunction

  // Model cases
  // A case is read into the library and into pair records whose expected
  // beats come from the model. case_base_entry and case_base_pair give where
  // it starts, case_offsets and case_pairs its size.
  localparam int CASE_MAX_OFFSETS = 64;
  localparam int CASE_MAX_PAIRS = 256;

  static logic [31:0]  case_meta [2];
  static logic [255:0] case_beats [CASE_MAX_OFFSETS*NBEATS];
  static logic [31:0]  case_pair_words [CASE_MAX_PAIRS];
  static logic [63:0]  case_charges [CASE_MAX_PAIRS*16];
  static logic [63:0]  case_expected [CASE_MAX_PAIRS*32];
  static int case_base_entry = 0;
  static int case_base_pair = 0;
  static int case_offsets = 0;
  static int case_pairs = 0;
  static int case_pair_offset [CASE_MAX_PAIRS];
  static string case_name = "";

  static function void load_case(string name);
    string dir;
    int o;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    case_meta[0] = 32'hFFFF_FFFF;
    case_meta[1] = 32'hFFFF_FFFF;
    $readmemh({dir, "meta.hex"}, case_meta);
    if (case_meta[0] == 32'hFFFF_FFFF || case_meta[1] == 32'hFFFF_FFFF || case_meta[0] == 0 ||
        case_meta[1] == 0 || case_meta[0] > CASE_MAX_OFFSETS || case_meta[1] > CASE_MAX_PAIRS) begin
      $display("BENCH FAIL case %s: meta.hex missing or out of range (%h %h)", name,
               case_meta[0], case_meta[1]);
      $finish;
    end
    case_offsets = int'(case_meta[0]);
    case_pairs = int'(case_meta[1]);
    for (int n = 0; n < case_pairs; n++) case_pair_words[n] = 32'hFFFF_FFFF;
    $readmemh({dir, "beats.hex"}, case_beats);
    $readmemh({dir, "pairs.hex"}, case_pair_words);
    $readmemh({dir, "charges.hex"}, case_charges);
    $readmemh({dir, "expected.hex"}, case_expected);

    case_base_entry = lib_next;
    for (int c = 0; c < case_offsets; c++) begin
      o = lib_alloc();
      for (int b = 0; b < NBEATS; b++) lib_beat[NBEATS*o + b] = case_beats[NBEATS*c + b];
    end

    case_base_pair = pr_next;
    for (int n = 0; n < case_pairs; n++) begin
      int p;
      p = pair_alloc(KIND_PAIR);
      if (int'(case_pair_words[n][7:0]) >= case_offsets) begin
        $display("BENCH FAIL case %s: pair %0d names offset %0d of %0d", name, n,
                 case_pair_words[n][7:0], case_offsets);
        $finish;
      end
      case_pair_offset[n] = int'(case_pair_words[n][7:0]);
      pr_entry[p] = case_base_entry + case_pair_offset[n];
      pr_tid[p] = case_pair_words[n][31:16];
      for (int b = 0; b < 16; b++) pr_chg[16*p + b] = case_charges[16*n + b];
      for (int b = 0; b < 32; b++) pr_exp[32*p + b] = case_expected[32*n + b];
    end
    $display("case %s: %0d offsets, %0d pairs", name, case_offsets, case_pairs);
  endfunction

  // Compare the reference with the model's expected beats of the case just
  // loaded; returns the number of beats that differ
  static function int cross_check_case();
    int p, bad;
    logic [63:0] model_beats [32];
    bad = 0;
    for (int n = 0; n < case_pairs; n++) begin
      p = case_base_pair + n;
      for (int b = 0; b < 32; b++) model_beats[b] = pr_exp[32*p + b];
      ref_pair(p, pr_entry[p]);
      for (int b = 0; b < 32; b++) begin
        if (pr_exp[32*p + b] !== model_beats[b]) begin
          bad++;
          if (bad <= 4)
            $display("  case %s pair %0d beat %0d: reference %h model %h", case_name, n, b,
                     pr_exp[32*p + b], model_beats[b]);
        end
        pr_exp[32*p + b] = model_beats[b];
      end
    end
    $display("case %s: reference checked against the model, %0d beats differ", case_name, bad);
    return bad;
  endfunction
endclass
