// ----------------------------------------------------------------------
// hxu_ref_pkg.sv    Reference model of the cluster
// ----------------------------------------------------------------------

package hxu_ref_pkg;

  import hxu_pkg::*;

  // ----------------------------------------------------------------------
  // Layers and tensors
  // ----------------------------------------------------------------------

  // Core coordinates are global. This cluster holds rows 0 and 1 and
  // columns 0 to 3, the north and south partners rows -2, -1 and 2, 3,
  // the west and east partners columns -4 to -1 and 4 to 7.
  localparam int TENSORS = 4;
  localparam int CORES   = 8;

  typedef struct packed {
    logic              used;
    logic signed [4:0] row_first;
    logic signed [4:0] row_last;
    logic signed [4:0] col_first;
    logic signed [4:0] col_last;
  } tensor_t;

  typedef struct packed {
    logic [7:0]            number;
    logic [5:0]            width;
    logic [5:0]            height;
    logic [1:0]            depth;
    logic [6:0]            groups;
    logic [7:0]            tiles;
    tensor_t [TENSORS-1:0] tensor;
  } layer_t;

  // Cluster numbers of this cluster and of its four NoC partners
  typedef struct packed {
    logic [1:0] own;
    logic [1:0] north;
    logic [1:0] south;
    logic [1:0] west;
    logic [1:0] east;
  } clusters_t;

  typedef logic [FLIT_W-1:0] flit_queue_t[$];

  // Register addresses and values
  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_CTRL    = 8'h04;
  localparam logic [7:0]  REG_STATUS  = 8'h08;
  localparam logic [7:0]  REG_TILE    = 8'h0C;
  localparam logic [7:0]  REG_EDGE    = 8'h10;
  localparam logic [7:0]  REG_CLUSTER = 8'h14;
  localparam logic [7:0]  REG_ROUTE   = 8'h20;
  localparam logic [31:0] ID_VALUE    = 32'h4858_0001;

  // Nothing pending, all idle, no tag error
  localparam logic [31:0] STATUS_IDLE = 32'h0000_FF06;

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  // Class functions are compiled once, not expanded at every call
  class hxu_ref;

    static function automatic int side_row(int side);
      if (side == SIDE_N)
        return -1;
      if (side == SIDE_S)
        return 1;
      return 0;
    endfunction

    static function automatic int side_col(int side);
      if (side == SIDE_W)
        return -1;
      if (side == SIDE_E)
        return 1;
      return 0;
    endfunction

    static function automatic int core_row(int core);
      return core / 4;
    endfunction

    static function automatic int core_col(int core);
      return core % 4;
    endfunction

    // A core outside every listed tensor forms a tensor of its own
    static function automatic int tensor_of(layer_t layer, int row, int col);
      for (int i = 0; i < TENSORS; i++) begin
        if (layer.tensor[i].used
            && row >= int'(layer.tensor[i].row_first) && row <= int'(layer.tensor[i].row_last)
            && col >= int'(layer.tensor[i].col_first) && col <= int'(layer.tensor[i].col_last))
          return i;
      end
      return 64 + (row + 32) * 64 + (col + 32);
    endfunction

    static function automatic bit same_tensor(layer_t layer, int row_a, int col_a, int row_b, int col_b);
      return tensor_of(layer, row_a, col_a) == tensor_of(layer, row_b, col_b);
    endfunction

    // The neighbour across a side belongs to the same tensor
    static function automatic bit side_open(layer_t layer, int row, int col, int side);
      return same_tensor(layer, row, col, row + side_row(side), col + side_col(side));
    endfunction

    static function automatic logic [3:0] core_edges(layer_t layer, int core);
      logic [3:0] edges;
      for (int side = 0; side < 4; side++)
        edges[side] = !side_open(layer, core_row(core), core_col(core), side);
      return edges;
    endfunction

    // ----------------------------------------------------------------------
    // Cluster-edge links
    // ----------------------------------------------------------------------

    static function automatic int link_core(int link);
      case (link)
        8:       return 0;
        9:       return 4;
        10:      return 3;
        11:      return 7;
        default: return link;
      endcase
    endfunction

    static function automatic int link_side(int link);
      if (link < 4)
        return SIDE_N;
      if (link < 8)
        return SIDE_S;
      if (link < 10)
        return SIDE_W;
      return SIDE_E;
    endfunction

    static function automatic int partner_link(int link);
      if (link < 4)
        return link + 4;
      if (link < 8)
        return link - 4;
      if (link < 10)
        return link + 2;
      return link - 2;
    endfunction

    // Global core at the far end of a cluster-edge link
    static function automatic int partner_row(int link);
      return core_row(link_core(link)) + side_row(link_side(link));
    endfunction

    static function automatic int partner_col(int link);
      return core_col(link_core(link)) + side_col(link_side(link));
    endfunction

    static function automatic bit link_live(layer_t layer, int link);
      int core;
      core = link_core(link);
      return side_open(layer, core_row(core), core_col(core), link_side(link));
    endfunction

    static function automatic logic [1:0] partner_cluster(clusters_t clusters, int link);
      case (link_side(link))
        SIDE_N:  return clusters.north;
        SIDE_S:  return clusters.south;
        SIDE_W:  return clusters.west;
        default: return clusters.east;
      endcase
    endfunction

    // ----------------------------------------------------------------------
    // Pixel data
    // ----------------------------------------------------------------------

    // Names the layer, the global core, tile, group, row and column, so
    // that every beat is checked exactly
    static function automatic logic [DATA_W-1:0] pixel_data(layer_t layer, int tile, int row0, int col0,
                                                     int group, int row, int col);
      logic [63:0] key;
      logic [63:0] mixed;
      key = {layer.number, 8'(row0 + 64), 8'(col0 + 64), 16'(tile), 8'(group), 8'(row), 8'(col)};
      mixed = key * 64'h9E37_79B9_7F4A_7C15;
      mixed = mixed ^ (mixed >> 29);
      return {mixed, key};
    endfunction

    // ----------------------------------------------------------------------
    // Line-buffer beats and readiness
    // ----------------------------------------------------------------------

    // Beats of one tile, counted by one readiness slot
    static function automatic int halo_beats(layer_t layer);
      int depth;
      int width;
      int height;
      depth = int'(layer.depth);
      width = int'(layer.width);
      height = int'(layer.height);
      return int'(layer.groups) * ((height + 2 * depth) * (width + 2 * depth) - height * width);
    endfunction

    // Expected beat for a line-buffer tag, 0 when the tag names no halo
    // position of the tile. The source is the global core and pixel.
    static function automatic bit lb_expected(input layer_t layer, input int core, input int tile,
                                       input logic [LBTAG_W-1:0] tag,
                                       output logic [DATA_W-1:0] data, output bit pad,
                                       output int source_row, output int source_col,
                                       output int pixel_row, output int pixel_col);
      int depth;
      int width;
      int height;
      int group;
      int row;
      int col;
      int step_row;
      int step_col;
      depth = int'(layer.depth);
      width = int'(layer.width);
      height = int'(layer.height);
      group = int'(tag[17:12]);
      row = int'(tag[11:6]);
      col = int'(tag[5:0]);
      data = '0;
      pad = 1'b0;
      source_row = 0;
      source_col = 0;
      pixel_row = 0;
      pixel_col = 0;
      if (tag[18] != tile[0] || group >= int'(layer.groups))
        return 1'b0;
      if (row < 2 - depth || row > height + 1 + depth || col < 2 - depth || col > width + 1 + depth)
        return 1'b0;
      step_row = row < 2 ? -1 : (row > height + 1 ? 1 : 0);
      step_col = col < 2 ? -1 : (col > width + 1 ? 1 : 0);
      if (step_row == 0 && step_col == 0)
        return 1'b0;
      source_row = core_row(core) + step_row;
      source_col = core_col(core) + step_col;
      pixel_row = row - 2 - step_row * height;
      pixel_col = col - 2 - step_col * width;
      pad = !same_tensor(layer, core_row(core), core_col(core), source_row, source_col);
      if (!pad)
        data = pixel_data(layer, tile, source_row, source_col, group, pixel_row, pixel_col);
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // Flits
    // ----------------------------------------------------------------------

    static function automatic logic [HDR_W-1:0] flit_header(logic [1:0] mark, int parity, int group,
                                                     int depth_index, int pos);
      return {mark, 1'(parity), 6'(group), 1'(depth_index), 6'(pos)};
    endfunction

    // Forward marks of an N or S band pixel of the core at (row0, col0)
    static function automatic logic [1:0] band_mark(layer_t layer, int row0, int col0, int col);
      logic [1:0] mark;
      mark[0] = col < int'(layer.depth) && side_open(layer, row0, col0, SIDE_W);
      mark[1] = col >= int'(layer.width) - int'(layer.depth) && side_open(layer, row0, col0, SIDE_E);
      return mark;
    endfunction

    // Flits of one tile that the core at (row0, col0) sends toward a side:
    // its band in edge-buffer order, then on a side link the corners that
    // it forwards from its vertical neighbours
    static function automatic flit_queue_t link_stream(layer_t layer, int tile, int row0, int col0, int side);
      flit_queue_t stream;
      int depth;
      int width;
      int height;
      int row;
      int col;
      int vertical;
      int corner_row;
      int first_col;
      depth = int'(layer.depth);
      width = int'(layer.width);
      height = int'(layer.height);
      if (!side_open(layer, row0, col0, side))
        return stream;
      for (int group = 0; group < int'(layer.groups); group++) begin

        // Band
        if (side == SIDE_N || side == SIDE_S) begin
          for (int index = 0; index < depth; index++) begin
            row = side == SIDE_N ? index : height - depth + index;
            for (col = 0; col < width; col++)
              stream.push_back({flit_header(band_mark(layer, row0, col0, col), tile, group, index, col),
                                pixel_data(layer, tile, row0, col0, group, row, col)});
          end
        end else begin
          for (row = 0; row < height; row++) begin
            for (int index = 0; index < depth; index++) begin
              col = side == SIDE_W ? index : width - depth + index;
              stream.push_back({flit_header(2'b00, tile, group, index, row),
                                pixel_data(layer, tile, row0, col0, group, row, col)});
            end
          end

          // Forwarded corners
          for (int from_north = 1; from_north >= 0; from_north--) begin
            vertical = from_north ? SIDE_N : SIDE_S;
            corner_row = row0 + side_row(vertical);
            if (side_open(layer, row0, col0, vertical) && side_open(layer, corner_row, col0, side)) begin
              first_col = side == SIDE_W ? 0 : width - depth;
              for (int index = 0; index < depth; index++) begin
                row = from_north ? height - depth + index : index;
                for (col = first_col; col < first_col + depth; col++)
                  stream.push_back({flit_header({1'(from_north), 1'b1}, tile, group, index, col),
                                    pixel_data(layer, tile, corner_row, col0, group, row, col)});
              end
            end
          end
        end
      end
      return stream;
    endfunction

    static function automatic int link_flits(layer_t layer, int row0, int col0, int side);
      int count;
      int vertical;
      int depth;
      depth = int'(layer.depth);
      if (!side_open(layer, row0, col0, side))
        return 0;
      count = depth * (side < 2 ? int'(layer.width) : int'(layer.height)) * int'(layer.groups);
      if (side >= 2) begin
        for (int from_north = 0; from_north < 2; from_north++) begin
          vertical = from_north ? SIDE_N : SIDE_S;
          if (side_open(layer, row0, col0, vertical) && side_open(layer, row0 + side_row(vertical), col0, side))
            count += depth * depth * int'(layer.groups);
        end
      end
      return count;
    endfunction

    // Expected payload of a flit that the core at (row0, col0) sends
    // toward a side, 0 when the header names no such flit of the tile
    static function automatic bit flit_expected(input layer_t layer, input int tile, input int row0, input int col0,
                                         input int side, input logic [FLIT_W-1:0] flit,
                                         output logic [DATA_W-1:0] data,
                                         output int source_row, output int source_col);
      int depth;
      int width;
      int height;
      int group;
      int index;
      int pos;
      int row;
      int col;
      int vertical;
      logic [1:0] mark;
      depth = int'(layer.depth);
      width = int'(layer.width);
      height = int'(layer.height);
      mark = flit[FLIT_MARK +: 2];
      group = int'(flit[FLIT_GROUP +: GROUP_W]);
      index = int'(flit[FLIT_DEPTH]);
      pos = int'(flit[FLIT_POS +: POS_W]);
      data = '0;
      source_row = row0;
      source_col = col0;
      if (flit[FLIT_PARITY] != tile[0] || group >= int'(layer.groups) || index >= depth)
        return 1'b0;
      if (side == SIDE_N || side == SIDE_S) begin
        if (pos >= width)
          return 1'b0;
        row = side == SIDE_N ? index : height - depth + index;
        col = pos;
        if (mark != band_mark(layer, row0, col0, col))
          return 1'b0;
      end else if (!mark[0]) begin
        if (mark[1] || pos >= height)
          return 1'b0;
        row = pos;
        col = side == SIDE_W ? index : width - depth + index;
      end else begin
        vertical = mark[1] ? SIDE_N : SIDE_S;
        source_row = row0 + side_row(vertical);
        if (!side_open(layer, row0, col0, vertical) || !side_open(layer, source_row, col0, side))
          return 1'b0;
        if (pos >= width || (side == SIDE_W ? pos >= depth : pos < width - depth))
          return 1'b0;
        row = mark[1] ? height - depth + index : index;
        col = pos;
      end
      data = pixel_data(layer, tile, source_row, source_col, group, row, col);
      return 1'b1;
    endfunction

    // Beats that leave one core's tile, at line-buffer ports of this
    // cluster and at the NoC port
    static function automatic int beats_from(layer_t layer, int row0, int col0);
      int count;
      int depth;
      int width;
      int height;
      int source_row;
      int source_col;
      int core;
      depth = int'(layer.depth);
      width = int'(layer.width);
      height = int'(layer.height);
      count = 0;
      for (core = 0; core < CORES; core++) begin
        for (int step_row = -1; step_row <= 1; step_row++) begin
          for (int step_col = -1; step_col <= 1; step_col++) begin
            source_row = core_row(core) + step_row;
            source_col = core_col(core) + step_col;
            if ((step_row != 0 || step_col != 0) && source_row == row0 && source_col == col0
                && same_tensor(layer, core_row(core), core_col(core), source_row, source_col))
              count += int'(layer.groups) * (step_row == 0 ? height : depth) * (step_col == 0 ? width : depth);
          end
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        core = link_core(link);
        if (link_live(layer, link)) begin
          if (core_row(core) == row0 && core_col(core) == col0)
            count += depth * (link < 8 ? width : height) * int'(layer.groups);
          if (link >= 8) begin
            for (int from_north = 0; from_north < 2; from_north++) begin
              source_row = core_row(core) + (from_north ? -1 : 1);
              if (source_row == row0 && core_col(core) == col0
                  && side_open(layer, core_row(core), core_col(core), from_north ? SIDE_N : SIDE_S)
                  && side_open(layer, source_row, col0, link_side(link)))
                count += depth * depth * int'(layer.groups);
            end
          end
        end
      end
      return count;
    endfunction

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------

    static function automatic bit register_route(logic [7:0] address);
      return address >= REG_ROUTE && address < REG_ROUTE + 8'(4 * LINKS) && address[1:0] == 2'b00;
    endfunction

    static function automatic bit register_config(logic [7:0] address);
      return address == REG_TILE || address == REG_EDGE || address == REG_CLUSTER || register_route(address);
    endfunction

    // Bits that an RW register keeps, reserved bits reading 0
    static function automatic logic [31:0] register_mask(logic [7:0] address);
      if (address == REG_TILE)
        return 32'h7F03_3F3F;
      if (address == REG_EDGE)
        return 32'hFFFF_FFFF;
      if (address == REG_CLUSTER)
        return 32'h0000_0003;
      if (register_route(address))
        return 32'h0000_0031;
      return 32'h0;
    endfunction

    // Sizes in range, tensor edges that agree between neighbours, and a
    // live bit on each cluster-edge link that is the inverse of its side's
    // tensor-edge bit
    static function automatic bit commit_valid(logic [31:0] tile, logic [31:0] edges, logic [LINKS-1:0] live);
      int width;
      int height;
      int depth;
      int groups;
      width = int'(tile[5:0]);
      height = int'(tile[13:8]);
      depth = int'(tile[17:16]);
      groups = int'(tile[30:24]);
      if (!((depth == 1 || depth == 2) && width >= depth && width <= 60 && height >= depth && height <= 60
            && groups >= 1 && groups <= 64))
        return 1'b0;
      for (int core = 0; core < CORES; core++) begin
        if (core_col(core) < 3 && edges[4 * core + SIDE_E] != edges[4 * (core + 1) + SIDE_W])
          return 1'b0;
        if (core < 4 && edges[4 * core + SIDE_S] != edges[4 * (core + 4) + SIDE_N])
          return 1'b0;
      end
      for (int link = 0; link < LINKS; link++) begin
        if (live[link] == edges[4 * link_core(link) + link_side(link)])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // ERROR response expected for a transfer
    static function automatic bit register_error(bit write, logic [7:0] address, logic [2:0] size,
                                          logic [31:0] wdata, bit pending, bit commit_ok);
      if (size != 3'd2)
        return 1'b1;
      if (!write)
        return 1'b0;
      if (address == REG_CTRL)
        return wdata[0] && (pending || !commit_ok);
      if (register_config(address))
        return pending;
      return 1'b1;
    endfunction

    static function automatic logic [31:0] tile_register(layer_t layer);
      return {1'b0, layer.groups, 6'b0, layer.depth, 2'b0, layer.height, 2'b0, layer.width};
    endfunction

    static function automatic logic [31:0] edge_register(layer_t layer);
      logic [31:0] value;
      value = '0;
      for (int core = 0; core < CORES; core++)
        value[4 * core +: 4] = core_edges(layer, core);
      return value;
    endfunction

    static function automatic logic [31:0] route_register(layer_t layer, clusters_t clusters, int link);
      logic [31:0] value;
      value = '0;
      value[0] = link_live(layer, link);
      value[5:4] = partner_cluster(clusters, link);
      return value;
    endfunction

  endclass

endpackage
