// ============================================================================
// uwd_queue7_dump.sv  --  Waveform of the write queue and its drivers
// ============================================================================
// Bound into hutia_uwd for the bench run of the case from uwd_queue7_case.py:
// dumps uwd_ingest, uwd_queue, uwd_sched and uwd_ring's ports to the VCD file
// given by +queue7_vcd=FILE. Simulation only.

module uwd_queue7_dump;

  string file;

  initial begin
    if ($value$plusargs("queue7_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, hutia_uwd.u_ingest);
      $dumpvars(0, hutia_uwd.u_queue);
      $dumpvars(0, hutia_uwd.u_sched);
      $dumpvars(1, hutia_uwd.u_ring);
      $dumpvars(1, hutia_uwd);
    end
  end

endmodule

bind hutia_uwd uwd_queue7_dump u_queue7_dump ();
