// Bit-exact reference model of the mctf block filter and its stream formats
package mctf_model_pkg;

  typedef logic [7:0] pixel_t;

  // Stream geometry
  localparam int CENTER_BEATS = 24;
  localparam int LUMA_STRIP_BEATS = 34;
  localparam int CHROMA_STRIP_BEATS = 9;
  localparam int OUTPUT_BEATS = 24;
  localparam int MOTION_BEATS = 4;
  localparam int LAST_DEST = 12;

  // Window geometry
  localparam int LUMA_ROWS = 34;
  localparam int LUMA_COLUMNS = 80;
  localparam int CHROMA_ROWS = 18;
  localparam int CHROMA_COLUMNS = 40;

  // Everything the core holds for one block
  typedef struct {
    pixel_t luma [16][16];
    pixel_t cb [8][8];
    pixel_t cr [8][8];
    pixel_t luma_window [4][LUMA_ROWS][LUMA_COLUMNS];
    pixel_t cb_window [4][CHROMA_ROWS][CHROMA_COLUMNS];
    pixel_t cr_window [4][CHROMA_ROWS][CHROMA_COLUMNS];
  } block_t;

  // Active register set
  typedef struct {
    int center_weight;
    int index_scale;
    int noise_floor;
    int weight_table [64];
  } config_t;

  typedef struct {
    int coarse_x [4];
    int coarse_y [4];
    int vx [4];
    int vy [4];
    int sad [4];
    int noise;
    int index [4];
    int weight [5];
    int sum;
    int shift_k;
    int recip;
    pixel_t luma [16][16];
    pixel_t cb [8][8];
    pixel_t cr [8][8];
  } result_t;

  // The model is a class of static functions because Verilator inlines package functions
  // and unrolls their short loops, which multiplies the generated code many times over.
  // Pixel loops run over a flat index for the same reason.
  class mctf_model;

    static function int abs_diff(int a, int b);
      return (a > b) ? a - b : b - a;
    endfunction

    // Coarse search
    static function int coarse_sad(const ref block_t b, input int k, input int dx, input int dy);
      int total = 0;
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++)
          total += abs_diff(int'(b.luma[2*i][2*j]), int'(b.luma_window[k][9+dy+2*i][32+dx+2*j]));
      return total;
    endfunction

    static function void coarse_search(const ref block_t b, input int k, output int best_x, output int best_y);
      int best_sad = -1;
      best_x = 0;
      best_y = 0;
      for (int dy = -8; dy <= 8; dy += 2)
        for (int dx = -16; dx <= 16; dx += 2) begin
          int sad = coarse_sad(b, k, dx, dy);
          if (best_sad < 0 || sad < best_sad) begin
            best_sad = sad;
            best_x = dx;
            best_y = dy;
          end
        end
    endfunction

    // Refinement
    static function int full_sad(const ref block_t b, input int k, input int vx, input int vy);
      int total = 0;
      for (int i = 0; i < 256; i++) begin
        int r = i / 16;
        int c = i % 16;
        total += abs_diff(int'(b.luma[r][c]), int'(b.luma_window[k][9+vy+r][32+vx+c]));
      end
      return total;
    endfunction

    static function void refine(const ref block_t b, input int k, input int coarse_x, input int coarse_y,
                                output int vx, output int vy, output int best_sad);
      best_sad = -1;
      vx = 0;
      vy = 0;
      for (int ey = -1; ey <= 1; ey++)
        for (int ex = -1; ex <= 1; ex++) begin
          int sad = full_sad(b, k, coarse_x + ex, coarse_y + ey);
          if (best_sad < 0 || sad < best_sad) begin
            best_sad = sad;
            vx = coarse_x + ex;
            vy = coarse_y + ey;
          end
        end
    endfunction

    // Noise estimate over rows and columns 1..14
    static function int noise_estimate(const ref block_t b);
      int total = 0;
      for (int i = 0; i < 196; i++) begin
        int r = 1 + i / 14;
        int c = 1 + i % 14;
        int laplace = 4 * int'(b.luma[r][c]) - int'(b.luma[r-1][c]) - int'(b.luma[r+1][c])
                      - int'(b.luma[r][c-1]) - int'(b.luma[r][c+1]);
        total += (laplace < 0) ? -laplace : laplace;
      end
      return total >> 2;
    endfunction

    // Weights
    static function int weight_index(int sad, int index_scale, int noise, int noise_floor);
      longint floor_value = (noise_floor < 1) ? 64'd1 : longint'(noise_floor);
      longint quotient = longint'(sad) * longint'(index_scale) / (longint'(noise) + floor_value);
      return (quotient > 63) ? 63 : int'(quotient);
    endfunction

    static function int bit_length(int value);
      int length = 0;
      while (value > 0) begin
        length++;
        value = value >> 1;
      end
      return length;
    endfunction

    static function int shift_for_sum(int sum);
      return bit_length(sum - 1);
    endfunction

    static function int reciprocal(int sum);
      longint numerator = longint'(1) << (15 + shift_for_sum(sum));
      return int'(numerator / longint'(sum));
    endfunction

    static function void compute_weights(const ref config_t cfg, inout result_t res);
      res.weight[0] = (cfg.center_weight < 1) ? 1 : cfg.center_weight;
      res.sum = res.weight[0];
      for (int k = 0; k < 4; k++) begin
        res.index[k] = weight_index(res.sad[k], cfg.index_scale, res.noise, cfg.noise_floor);
        res.weight[k+1] = cfg.weight_table[res.index[k]];
        res.sum += res.weight[k+1];
      end
      res.shift_k = shift_for_sum(res.sum);
      res.recip = reciprocal(res.sum);
    endfunction

    // Filter arithmetic
    static function pixel_t filter_pixel(int center, int neighbor [4], int weight [5], int recip, int shift_k);
      longint acc = longint'(weight[0]) * longint'(center);
      longint scaled;
      for (int k = 0; k < 4; k++)
        acc += longint'(weight[k+1]) * longint'(neighbor[k]);
      scaled = (acc * longint'(recip) + (longint'(1) << (14 + shift_k))) >>> (15 + shift_k);
      return (scaled > 255) ? 8'd255 : pixel_t'(scaled);
    endfunction

    // Arithmetic shift right, so -17 gives -9 and 17 gives 8
    static function int chroma_vector(int v);
      return (v >= 0) ? v / 2 : -((1 - v) / 2);
    endfunction

    // Pixels 0..255 are luma, 256..319 Cb and 320..383 Cr
    static function void filter_planes(const ref block_t b, inout result_t res);
      int neighbor [4];
      for (int i = 0; i < 384; i++) begin
        if (i < 256) begin
          int r = i / 16;
          int c = i % 16;
          for (int k = 0; k < 4; k++)
            neighbor[k] = int'(b.luma_window[k][9+res.vy[k]+r][32+res.vx[k]+c]);
          res.luma[r][c] = filter_pixel(int'(b.luma[r][c]), neighbor, res.weight, res.recip, res.shift_k);
        end else begin
          int r = (i % 64) / 8;
          int c = i % 8;
          for (int k = 0; k < 4; k++) begin
            int row = 5 + chroma_vector(res.vy[k]) + r;
            int column = 16 + chroma_vector(res.vx[k]) + c;
            neighbor[k] = (i < 320) ? int'(b.cb_window[k][row][column]) : int'(b.cr_window[k][row][column]);
          end
          if (i < 320)
            res.cb[r][c] = filter_pixel(int'(b.cb[r][c]), neighbor, res.weight, res.recip, res.shift_k);
          else
            res.cr[r][c] = filter_pixel(int'(b.cr[r][c]), neighbor, res.weight, res.recip, res.shift_k);
        end
      end
    endfunction

    // Whole block
    static function result_t filter_block(const ref block_t b, const ref config_t cfg);
      result_t res;
      for (int k = 0; k < 4; k++) begin
        coarse_search(b, k, res.coarse_x[k], res.coarse_y[k]);
        refine(b, k, res.coarse_x[k], res.coarse_y[k], res.vx[k], res.vy[k], res.sad[k]);
      end
      res.noise = noise_estimate(b);
      compute_weights(cfg, res);
      filter_planes(b, res);
      return res;
    endfunction

    // Center and output beat layout
    static function logic [127:0] pack_planes(const ref pixel_t luma [16][16], const ref pixel_t cb [8][8],
                                              const ref pixel_t cr [8][8], input int beat);
      logic [127:0] data = '0;
      for (int i = 0; i < 16; i++) begin
        if (beat < 16)
          data[8*i +: 8] = luma[beat][i];
        else if (beat < 20)
          data[8*i +: 8] = cb[2*(beat-16) + i/8][i%8];
        else
          data[8*i +: 8] = cr[2*(beat-20) + i/8][i%8];
      end
      return data;
    endfunction

    // Input units
    static function int unit_beats(int dest);
      if (dest == 0)
        return CENTER_BEATS;
      else if (dest <= 4)
        return LUMA_STRIP_BEATS;
      else
        return CHROMA_STRIP_BEATS;
    endfunction

    static function logic [127:0] center_beat(const ref block_t b, input int beat);
      return pack_planes(b.luma, b.cb, b.cr, beat);
    endfunction

    // Strip runs from -2 to +2
    static function logic [127:0] strip_beat(const ref block_t b, input int dest, input int strip, input int beat);
      logic [127:0] data = '0;
      for (int i = 0; i < 16; i++) begin
        if (dest <= 4)
          data[8*i +: 8] = b.luma_window[dest-1][beat][16*(strip+2) + i];
        else if (dest <= 8)
          data[8*i +: 8] = b.cb_window[dest-5][2*beat + i/8][8*(strip+2) + i%8];
        else
          data[8*i +: 8] = b.cr_window[dest-9][2*beat + i/8][8*(strip+2) + i%8];
      end
      return data;
    endfunction

    static function logic [127:0] input_beat(const ref block_t b, input int dest, input int strip, input int beat);
      return (dest == 0) ? center_beat(b, beat) : strip_beat(b, dest, strip, beat);
    endfunction

    // Pixel output
    static function logic [127:0] output_data(const ref result_t res, input int beat);
      return pack_planes(res.luma, res.cb, res.cr, beat);
    endfunction

    static function logic output_user(bit row_start, int beat);
      return (beat == 0) ? row_start : 1'b0;
    endfunction

    static function logic output_last(int beat);
      return beat == OUTPUT_BEATS - 1;
    endfunction

    // Motion output
    static function logic [63:0] motion_data(const ref result_t res, input int k, input bit row_start);
      logic [63:0] data = '0;
      data[7:0] = 8'(res.vx[k]);
      data[15:8] = 8'(res.vy[k]);
      data[31:16] = 16'(res.sad[k]);
      data[37:32] = 6'(res.weight[k+1]);
      data[39:38] = 2'(k);
      data[40] = (k == 3);
      data[41] = row_start;
      return data;
    endfunction

  endclass

  // Five pictures (center, neighbors 0..3) with edge extension
  class picture_set;
    int width;
    int height;
    pixel_t samples [];

    function new(int luma_width, int luma_height);
      width = luma_width;
      height = luma_height;
      samples = new[5 * 3 * width * height / 2];
    endfunction

    function int plane_width(int plane);
      return (plane == 0) ? width : width / 2;
    endfunction

    function int plane_height(int plane);
      return (plane == 0) ? height : height / 2;
    endfunction

    // A picture takes 1.5 luma sizes, luma first, then Cb and Cr of a quarter each
    function int plane_base(int picture, int plane);
      int base = picture * 3 * width * height / 2;
      return (plane == 0) ? base : base + width * height + (plane - 1) * width * height / 4;
    endfunction

    function void set(int picture, int plane, int x, int y, int value);
      samples[plane_base(picture, plane) + y * plane_width(plane) + x] = pixel_t'(value);
    endfunction

    function pixel_t get(int picture, int plane, int x, int y);
      int xc = (x < 0) ? 0 : (x >= plane_width(plane)) ? plane_width(plane) - 1 : x;
      int yc = (y < 0) ? 0 : (y >= plane_height(plane)) ? plane_height(plane) - 1 : y;
      return samples[plane_base(picture, plane) + yc * plane_width(plane) + xc];
    endfunction

    function void copy_center_to_neighbors();
      for (int i = plane_base(1, 0); i < samples.size(); i++)
        samples[i] = samples[i % plane_base(1, 0)];
    endfunction

    // Center block and the four windows of block (bx, by)
    function void extract(int bx, int by, ref block_t b);
      int x = 16 * bx;
      int y = 16 * by;
      for (int i = 0; i < 256; i++)
        b.luma[i/16][i%16] = get(0, 0, x + i%16, y + i/16);
      for (int i = 0; i < 128; i++) begin
        if (i < 64)
          b.cb[i/8][i%8] = get(0, 1, x/2 + i%8, y/2 + i/8);
        else
          b.cr[(i%64)/8][i%8] = get(0, 2, x/2 + i%8, y/2 + (i%64)/8);
      end
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < LUMA_ROWS * LUMA_COLUMNS; i++)
          b.luma_window[k][i/LUMA_COLUMNS][i%LUMA_COLUMNS] =
            get(k + 1, 0, x - 32 + i%LUMA_COLUMNS, y - 9 + i/LUMA_COLUMNS);
        for (int i = 0; i < CHROMA_ROWS * CHROMA_COLUMNS; i++) begin
          b.cb_window[k][i/CHROMA_COLUMNS][i%CHROMA_COLUMNS] =
            get(k + 1, 1, x/2 - 16 + i%CHROMA_COLUMNS, y/2 - 5 + i/CHROMA_COLUMNS);
          b.cr_window[k][i/CHROMA_COLUMNS][i%CHROMA_COLUMNS] =
            get(k + 1, 2, x/2 - 16 + i%CHROMA_COLUMNS, y/2 - 5 + i/CHROMA_COLUMNS);
        end
      end
    endfunction

    // Test content

    static function int unsigned mix(int unsigned seed, int unsigned a, int unsigned b, int unsigned c);
      int unsigned h = seed * 32'h9E3779B1 ^ a * 32'h85EBCA77 ^ b * 32'hC2B2AE3D ^ c * 32'h27D4EB2F;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A2D39;
      h = h ^ (h >> 15);
      return h;
    endfunction

    static function int clip(int value);
      return (value < 0) ? 0 : (value > 255) ? 255 : value;
    endfunction

    // Value noise on an 8-pixel lattice, smooth enough for the coarse search to see the motion
    static function int texture(int seed, int plane, int x, int y, int detail);
      int gx = x >>> 3;
      int gy = y >>> 3;
      int fx = x & 7;
      int fy = y & 7;
      int l00 = int'(mix(seed, plane, gx, gy) & 255);
      int l10 = int'(mix(seed, plane, gx + 1, gy) & 255);
      int l01 = int'(mix(seed, plane, gx, gy + 1) & 255);
      int l11 = int'(mix(seed, plane, gx + 1, gy + 1) & 255);
      int value = (l00 * (8 - fx) * (8 - fy) + l10 * fx * (8 - fy) + l01 * (8 - fx) * fy + l11 * fx * fy) >> 6;
      if (detail > 0)
        value += int'(mix(seed + 7, plane, x, y) % (2 * detail + 1)) - detail;
      return clip(value);
    endfunction

    // Neighbor k shows picture t-2, t-1, t+1 or t+2
    static function int distance(int k);
      return (k < 2) ? k - 2 : k - 1;
    endfunction

    // Region-wise motion of up to (max_x, max_y) a picture, with some regions unrelated between pictures
    function void fill_moving(int seed, int region_size, int max_x, int max_y, int unrelated_percent, int noise);
      for (int plane = 0; plane < 3; plane++) begin
        int scale = (plane == 0) ? 1 : 2;
        for (int i = 0; i < plane_width(plane) * plane_height(plane); i++) begin
          int x = i % plane_width(plane);
          int y = i / plane_width(plane);
          int unsigned draw = mix(seed, 99, x * scale / region_size, y * scale / region_size);
          int motion_x = int'(draw % (2 * max_x + 1)) - max_x;
          int motion_y = int'((draw >> 8) % (2 * max_y + 1)) - max_y;
          bit unrelated = int'((draw >> 16) % 100) < unrelated_percent;
          set(0, plane, x, y, texture(seed, plane, x, y, 2));
          for (int k = 0; k < 4; k++) begin
            int value;
            if (unrelated)
              value = texture(seed + 1000 * (k + 1), plane, x, y, 2);
            else
              value = texture(seed, plane, x - distance(k) * motion_x / scale, y - distance(k) * motion_y / scale, 2)
                      + int'(mix(seed + k, plane, x, y) % (2 * noise + 1)) - noise;
            set(k + 1, plane, x, y, clip(value));
          end
        end
      end
    endfunction

    // Neighbor k is the center moved by (shift_x[k], shift_y[k]) luma pixels
    function void fill_shifted(int seed, int shift_x [4], int shift_y [4]);
      for (int plane = 0; plane < 3; plane++) begin
        int scale = (plane == 0) ? 1 : 2;
        for (int i = 0; i < plane_width(plane) * plane_height(plane); i++) begin
          int x = i % plane_width(plane);
          int y = i / plane_width(plane);
          set(0, plane, x, y, texture(seed, plane, x, y, 0));
          for (int k = 0; k < 4; k++)
            set(k + 1, plane, x, y, texture(seed, plane, x - shift_x[k] / scale, y - shift_y[k] / scale, 0));
        end
      end
    endfunction

    // Each 16x16 block (8x8 in chroma) is flat, with its own level in every picture
    function void fill_flat_blocks(int seed);
      for (int index = 0; index < 15; index++) begin
        int plane = index % 3;
        int block_size = (plane == 0) ? 16 : 8;
        for (int i = 0; i < plane_width(plane) * plane_height(plane); i++) begin
          int x = i % plane_width(plane);
          int y = i / plane_width(plane);
          set(index / 3, plane, x, y, int'(mix(seed, index / 3, x / block_size, y / block_size) & 255));
        end
      end
    endfunction

    function void fill_constant(int value);
      for (int i = 0; i < samples.size(); i++)
        samples[i] = pixel_t'(value);
    endfunction

    // Linear ramp, neighbor k moved by (k - 1, 2 - k) pixels
    function void fill_ramp(int offset, int slope_x, int slope_y);
      for (int index = 0; index < 15; index++) begin
        int picture = index / 3;
        int plane = index % 3;
        int shift_x = (picture == 0) ? 0 : picture - 2;
        int shift_y = (picture == 0) ? 0 : 3 - picture;
        for (int i = 0; i < plane_width(plane) * plane_height(plane); i++) begin
          int x = i % plane_width(plane);
          int y = i / plane_width(plane);
          set(picture, plane, x, y, clip(offset + 16 * plane + slope_x * (x - shift_x) + slope_y * (y - shift_y)));
        end
      end
    endfunction

    // Periodic patterns for SAD ties: 0 checkerboard, 1 stripes of period 4, 2 period 6 by 4
    function void fill_periodic(int pattern, int neighbor_shift);
      for (int index = 0; index < 15; index++) begin
        int picture = index / 3;
        int plane = index % 3;
        for (int i = 0; i < plane_width(plane) * plane_height(plane); i++) begin
          int y = i / plane_width(plane);
          int x = i % plane_width(plane) - ((picture == 0) ? 0 : neighbor_shift);
          int phase_x = ((x % 6) + 6) % 6;
          int value;
          case (pattern)
            0: value = (((x + y) % 2) == 0) ? 40 : 200;
            1: value = ((((x % 4) + 4) % 4) < 2) ? 30 : 220;
            default: value = 20 * phase_x + 50 * (y % 4);
          endcase
          set(picture, plane, i % plane_width(plane), y, value);
        end
      end
    endfunction

  endclass

endpackage
