// the path is relative to the project root, from which every simulation of the models is built
`include "tb/models/memory_faults.svh"

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     i;

  // coupling fault
  integer     fault_version = 0;
  integer     fault;
  reg         coupled = 1'b0;
  integer     aggressor;
  integer     victim;
  integer     attached;

  initial
    attached = memory_faults::attach($sformatf("%m"));

  // the liberty view defines a full-word write and no write-through, and the
  // output holds only until the next clock edge
  always @(posedge clk) begin
    if (fault_version != memory_faults::version) begin
      fault_version = memory_faults::version;
      fault = memory_faults::find($sformatf("%m"));
      coupled = fault >= 0;
      if (coupled) begin
        aggressor = memory_faults::aggressors[fault];
        victim = memory_faults::victims[fault];
      end
    end

    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      if (coupled && addr_in == aggressor)
        mem[victim] <= mem[victim] | wd_in;
      rd_out <= {128{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
