`timescale 1ns / 1ps

module gnss_power_probe;

  // Runs beside the workload bench and gives the capture window its start: the first trigger at the port.
  realtime first_trigger = -1.0;

  always @(posedge gnss_engine_tb.trigger) begin
    if (first_trigger < 0.0) begin
      first_trigger = $realtime;
    end
  end

  final begin
    $display("POWER trigger_ns %0.3f end_ns %0.3f", first_trigger, $realtime);
  end

endmodule
