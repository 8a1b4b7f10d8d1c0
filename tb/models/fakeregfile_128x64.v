// the path is relative to the project root, from which every simulation of the models is built
`include "tb/models/memory_faults.svh"

module fakeregfile_128x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:127];
  integer    i;

  // coupling fault
  integer    fault_version = 0;
  integer    fault;
  reg        coupled = 1'b0;
  integer    aggressor;
  integer    victim;
  integer     attached;

  initial
    attached = memory_faults::attach($sformatf("%m"));

  // write port
  always @(posedge wclk) begin
    if (fault_version != memory_faults::version) begin
      fault_version = memory_faults::version;
      fault = memory_faults::find($sformatf("%m"));
      coupled = fault >= 0;
      if (coupled) begin
        aggressor = memory_faults::aggressors[fault];
        victim = memory_faults::victims[fault];
      end
    end

    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupled && waddr_in == aggressor)
        mem[victim] <= mem[victim] | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= {64{1'bx}};
    end
  end

  // read port, unknown when it meets a write to the same word
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (wen_in === 1'b1 && waddr_in == raddr_in) begin
      rdata_out <= {64{1'bx}};
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
