  // SYNTHETIC FRAME
  logic [31:0] frame_words [8];

  longint frame_kind;
  longint frame_blur;
  longint frame_noise;
  longint frame_origin_x;
  longint frame_origin_y;
  longint frame_radius;
  longint frame_normal_x;
  longint frame_normal_y;
  longint frame_background;
  longint frame_foreground;
  longint frame_dust_x;
  longint frame_dust_y;
  longint frame_dust_size;
  longint frame_seed;
  longint frame_width;
  longint frame_height;

  task automatic set_frame(input logic [31:0] words [8]);
    frame_words = words;
    frame_kind = longint'(words[0][0]);
    frame_blur = longint'(words[0][13:8]);
    frame_noise = longint'(words[0][23:16]);
    frame_origin_x = longint'($signed(words[1]));
    frame_origin_y = longint'($signed(words[2]));
    frame_radius = longint'(words[3][19:0]);
    frame_normal_x = longint'($signed(words[3][15:0]));
    frame_normal_y = longint'($signed(words[3][31:16]));
    frame_background = longint'(words[4][11:0]);
    frame_foreground = longint'(words[4][27:16]);
    frame_dust_x = longint'(words[5][11:0]);
    frame_dust_y = longint'(words[5][23:12]);
    frame_dust_size = longint'(words[5][31:24]);
    frame_seed = longint'(words[6]);
    frame_width = longint'(words[7][11:0]);
    frame_height = longint'(words[7][27:16]);
  endtask

  function automatic logic [15:0] frame_lane(input longint x, input longint y);
    longint dx;
    longint dy;
    longint distance;
    longint scale;
    longint level;
    longint ramp;
    longint span;
    longint hash;
    longint noise;
    longint pixel;

    if (x >= frame_width || y >= frame_height) begin
      return 16'h0000;
    end

    dx = 64 * x - frame_origin_x;
    dy = 64 * y - frame_origin_y;

    // signed distance and its scale
    if (frame_kind == 0) begin
      distance = dx * dx + dy * dy - frame_radius * frame_radius;
      scale = 128 * frame_radius;
    end else begin
      distance = dx * frame_normal_x + dy * frame_normal_y;
      scale = 64'sd1 <<< 20;
    end

    // blur ramp
    if (frame_blur == 0) begin
      level = (distance >= 0) ? frame_background : frame_foreground;
    end else begin
      ramp = 2 * distance + frame_blur * scale;
      span = 2 * frame_blur * scale;
      if (ramp <= 0) begin
        level = frame_foreground;
      end else if (ramp >= span) begin
        level = frame_background;
      end else begin
        level = frame_foreground + (((frame_background - frame_foreground) * ((ramp * 4096) / span)) >>> 12);
      end
    end

    // dust square
    if (frame_dust_size > 0 && x >= frame_dust_x && x < frame_dust_x + frame_dust_size
        && y >= frame_dust_y && y < frame_dust_y + frame_dust_size) begin
      level = frame_foreground;
    end

    // noise hash
    hash = frame_seed ^ (x + (y <<< 12));
    hash = (hash * 64'h2C1B3C6D) & 64'hFFFF_FFFF;
    hash = hash ^ (hash >>> 15);
    hash = (hash * 64'h297A2D39) & 64'hFFFF_FFFF;
    hash = hash ^ (hash >>> 12);

    noise = (((hash >>> 16) * (2 * frame_noise + 1)) >>> 16) - frame_noise;
    pixel = level + noise;
    if (pixel < 0) begin
      pixel = 0;
    end
    if (pixel > 4095) begin
      pixel = 4095;
    end

    return 16'(((hash >>> 28) <<< 12) + pixel);
  endfunction

  // Check the formula against the specification's two example frames.
  task automatic check_frame_examples();
    logic [31:0] circle [8] = '{32'h00140300, 32'h00001914, 32'h00001680, 32'h00000f00,
                                32'h012c0ed8, 32'h00000000, 32'h00000005, 32'h01000100};
    logic [15:0] circle_lanes [13] = '{16'haedd, 16'hfeec, 16'haede, 16'h8eda, 16'hce18, 16'h195d, 16'h84e3,
                                       16'hc137, 16'h3120, 16'h6128, 16'h111b, 16'h311f, 16'hd139};
    logic [31:0] line [8] = '{32'h00000401, 32'h00001900, 32'h00000000, 32'h2000376d,
                              32'h012c0ed8, 32'h00000000, 32'h00000000, 32'h01000100};
    logic [15:0] line_lanes [12] = '{16'h312c, 16'h212c, 16'h012c, 16'h912c, 16'h3216, 16'h050c,
                                     16'hf802, 16'hcaf7, 16'h4ded, 16'h3ed8, 16'h4ed8, 16'h1ed8};

    set_frame(circle);
    foreach (circle_lanes[i]) begin
      if (frame_lane(35 + i, 90) !== circle_lanes[i]) begin
        report_error($sformatf("frame formula: circle lane (%0d, 90) = %04h, expected %04h",
                               35 + i, frame_lane(35 + i, 90), circle_lanes[i]));
      end
    end
    set_frame(line);
    foreach (line_lanes[i]) begin
      if (frame_lane(94 + i, 0) !== line_lanes[i]) begin
        report_error($sformatf("frame formula: line lane (%0d, 0) = %04h, expected %04h",
                               94 + i, frame_lane(94 + i, 0), line_lanes[i]));
      end
    end
  endtask
