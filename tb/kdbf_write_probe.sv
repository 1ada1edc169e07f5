`timescale 1ns / 1ps

// The sign-off takes this file as part of the 512x64 SRAM's model. The probe sees every corner-turn write at the
// macro's own pins, in the RTL and in a partition's netlist alike, and takes its partition from the instance path.
module kdbf_write_probe (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [8:0] address
);

  import slink_pkg::*;

  int partition = -1;

  initial begin
    string path = $sformatf("%m");
    buffer_probes++;
    for (int position = 0; position + 6 < path.len(); position++) begin
      if (partition < 0 && path.substr(position, position + 5) == "u_part" && path.getc(position + 6) inside {["0":"3"]})
        partition = path.getc(position + 6) - "0";
    end
  end

  // the edge that writes is counted, so the cycle noted is the count after it
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1)
      buffer_writes.push_back('{partition: partition, gate: int'(address), cycle: core_cycle + 1});
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist kdbf_write_probe u_write_probe (
  .clock   (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .address (A_ADDR)
);
