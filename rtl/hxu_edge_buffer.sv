// ----------------------------------------------------------------------
// hxu_edge_buffer.sv    Band store and raster-order reader
// ----------------------------------------------------------------------

module hxu_edge_buffer
  import hxu_pkg::*;
#(
  parameter bit VERTICAL = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               layer_start,

  // Configuration
  input  logic               depth2,
  input  logic [6:0]         last_address,
  input  logic [POS_W-1:0]   pos_last,
  input  logic [GROUP_W-1:0] group_last,
  input  logic [POS_W-1:0]   east_start,
  input  logic [1:0]         forward_live,

  // Writes from the tap
  input  logic               write,
  input  logic [DATA_W-1:0]  write_data,
  output logic               full,

  // Band flits to the transmitter
  output logic               band_valid,
  output logic [FLIT_W-1:0]  band_flit,
  output logic               band_last,
  input  logic               band_take,

  output logic               idle
);

  logic [6:0]         write_address_q;
  logic               write_lap_q;
  logic [6:0]         read_address_q;
  logic               read_lap_q;

  logic [POS_W-1:0]   pos_q;
  logic               depth_q;
  logic [GROUP_W-1:0] group_q;
  logic               parity_q;

  logic               read_valid_q;
  logic [HDR_W-1:0]   read_header_q;
  logic               read_last_q;
  logic               skid_valid_q;
  logic [DATA_W-1:0]  skid_data_q;
  logic [HDR_W-1:0]   skid_header_q;
  logic               skid_last_q;

  logic               same_address;
  logic               empty;
  logic               issue;
  logic               pos_end;
  logic               depth_end;
  logic               group_end;
  logic               band_end;
  logic [1:0]         mark;
  logic [DATA_W-1:0]  read_data;
  logic               read_taken;

  // ------------------------------------------------------------------
  // RAM
  // ------------------------------------------------------------------

  hxu_edge_ram u_ram (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_address_q),
    .write_data    (write_data),
    .read_enable   (issue),
    .read_address  (read_address_q),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------

  // Both sides walk the band in address order, so the valid bits form a
  // circular queue and two pointers with lap bits stand for them
  assign same_address = write_address_q == read_address_q;
  assign empty        = same_address & (write_lap_q == read_lap_q);
  assign full         = same_address & (write_lap_q != read_lap_q);

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      write_address_q <= '0;
      write_lap_q     <= 1'b0;
    end else if (write) begin
      write_address_q <= (write_address_q == last_address) ? '0 : write_address_q + 1'b1;
      write_lap_q     <= write_lap_q ^ (write_address_q == last_address);
    end
  end

  // ------------------------------------------------------------------
  // Reader position
  // ------------------------------------------------------------------

  // Vertical bands run along the row, side bands across the depth first
  assign pos_end   = pos_q == pos_last;
  assign depth_end = depth_q == depth2;
  assign group_end = group_q == group_last;
  assign band_end  = pos_end & depth_end;

  assign issue = ~empty & ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      read_address_q <= '0;
      read_lap_q     <= 1'b0;
      pos_q          <= '0;
      depth_q        <= 1'b0;
      group_q        <= '0;
      parity_q       <= 1'b0;
    end else if (issue) begin
      read_address_q <= band_end ? '0 : read_address_q + 1'b1;
      read_lap_q     <= read_lap_q ^ band_end;
      if (VERTICAL) begin
        pos_q <= pos_end ? '0 : pos_q + 1'b1;
        if (pos_end) begin
          depth_q <= ~depth_end;
        end
      end else begin
        depth_q <= ~depth_end;
        if (depth_end) begin
          pos_q <= pos_end ? '0 : pos_q + 1'b1;
        end
      end
      if (band_end) begin
        group_q <= group_end ? '0 : group_q + 1'b1;
      end
      if (band_end && group_end) begin
        parity_q <= ~parity_q;
      end
    end
  end

  // Forward marks toward live sides only
  if (VERTICAL) begin : g_mark
    assign mark[1] = forward_live[1] & (pos_q >= east_start);
    assign mark[0] = forward_live[0] & ((pos_q == '0) | (depth2 & (pos_q == POS_W'(1))));
  end else begin : g_no_mark
    logic [POS_W+1:0] mark_unused;

    assign mark_unused = {east_start, forward_live};
    assign mark        = 2'b00;
  end

  // ------------------------------------------------------------------
  // Read stage and skid
  // ------------------------------------------------------------------

  // The macro holds its output while no read is issued, so an untaken
  // word waits there and moves to the skid only when the next read starts
  assign read_taken = band_take & ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      read_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue | (read_valid_q & ~read_taken);
      skid_valid_q <= skid_valid_q ? ~band_take : (read_valid_q & ~read_taken & issue);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_header_q <= {mark, parity_q, group_q, depth_q, pos_q};
      read_last_q   <= band_end & group_end;
    end
    if (!skid_valid_q) begin
      skid_data_q   <= read_data;
      skid_header_q <= read_header_q;
      skid_last_q   <= read_last_q;
    end
  end

  assign band_valid = skid_valid_q | read_valid_q;
  assign band_flit  = skid_valid_q ? {skid_header_q, skid_data_q} : {read_header_q, read_data};
  assign band_last  = skid_valid_q ? skid_last_q : read_last_q;

  assign idle = empty & ~read_valid_q & ~skid_valid_q;

endmodule
