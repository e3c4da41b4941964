// ----------------------------------------------------------------------
// hxu_tb_ahb.sv    AHB-Lite master of the register tests
// ----------------------------------------------------------------------

module hxu_tb_ahb
  import hxu_tb_pkg::*;
(
  input  logic        clk_fab,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Outputs change this long after the clock edge, inputs are sampled
  // at the falling edge
  localparam realtime OUTPUT_DELAY = 0.1ns;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic drive_address(transfer_t transfer, bit active);
    hsel = active;
    htrans = !active ? IDLE : (transfer.busy ? BUSY : NONSEQ);
    haddr = active ? {24'h0, transfer.address} : 32'h0;
    hwrite = active && transfer.write;
    hsize = active ? transfer.size : 3'd2;
  endtask

  // Runs the transfers back to back, with the address phase of each in
  // the data phase of the one before. With aligned set the caller stands
  // just after a rising edge, and the first address phase is driven at once.
  task automatic run(input transfer_t transfers[$], output response_t responses[$], input bit aligned = 1'b0);
    int address;
    int data;
    int issued;
    int done;
    int waits;
    bit ready;
    bit first_error;
    transfer_t none;
    response_t response;
    responses.delete();
    for (int i = 0; i < transfers.size(); i++)
      responses.push_back('{error: 1'b0, data: 32'h0, waits: 0});
    none = '{write: 1'b0, address: 8'h0, size: 3'd2, data: 32'h0, busy: 1'b0};
    address = -1;
    data = -1;
    issued = 0;
    done = 0;
    waits = 0;
    ready = 1'b1;
    first_error = 1'b0;
    while (done < transfers.size()) begin
      if (!aligned) begin
        @(posedge clk_fab);
        #(OUTPUT_DELAY);
      end
      aligned = 1'b0;
      if (ready) begin
        data = address;
        address = issued < transfers.size() ? issued : -1;
        if (address >= 0)
          issued++;
      end
      drive_address(address >= 0 ? transfers[address] : none, address >= 0);
      if (data >= 0 && transfers[data].write)
        hwdata = transfers[data].data;

      @(negedge clk_fab);
      ready = hreadyout;
      if (data >= 0) begin
        if (!hreadyout) begin
          if (hresp) begin
            first_error = 1'b1;
          end else if (first_error) begin
            fail("ahb", "wait state after the first cycle of an ERROR response");
          end else begin
            waits++;
          end
        end else begin
          if (hresp && !first_error)
            fail("ahb", $sformatf("ERROR response to address %h without its first cycle", transfers[data].address));
          if (!hresp && first_error)
            fail("ahb", $sformatf("ERROR response to address %h ended with OKAY", transfers[data].address));
          response.error = hresp;
          response.data = hrdata;
          response.waits = waits;
          responses[data] = response;
          first_error = 1'b0;
          waits = 0;
          done++;
        end
      end else if (!hreadyout || hresp) begin
        fail("ahb", "idle data phase without a zero-wait OKAY");
      end
    end
  endtask

  task automatic idle();
    @(posedge clk_fab);
    #(OUTPUT_DELAY);
    drive_address('{write: 1'b0, address: 8'h0, size: 3'd2, data: 32'h0, busy: 1'b0}, 1'b0);
  endtask

endmodule
