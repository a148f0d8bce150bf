// Activity of the FP64 and special-function phases of the main bench's workload run
module workload_window;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM = 256;
  localparam int FP64 = 2;
  localparam int SFU = 3;

  string dump = "workload.vcd";

  // The dump runs from the first FP64 acceptance to the last special-function
  // delivery, and each phase's bounds are printed for the power analysis.
  initial begin
    void'($value$plusargs("dump=%s", dump));
    wait (opc_tb.phase_accepted[FP64] > 0);
    $dumpfile(dump);
    $dumpvars(1, opc_tb.dut);
    $dumpvars(1, opc_tb.dut.u_slice_0);
    $display("WINDOW fp64 begins at %0.3f ns", $realtime);
    wait (opc_tb.phase_delivered[FP64] == STREAM);
    $display("WINDOW fp64 ends at %0.3f ns", $realtime);
    wait (opc_tb.phase_accepted[SFU] > 0);
    $display("WINDOW sfu begins at %0.3f ns", $realtime);
    wait (opc_tb.phase_delivered[SFU] == STREAM);
    $display("WINDOW sfu ends at %0.3f ns", $realtime);
    $dumpoff;
  end

endmodule

bind opc_tb workload_window u_window ();
