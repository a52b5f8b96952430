// Runs the top-level bench and records the chip's switching activity as SAIF.
module power_harness;

    karibib_tb bench ();

    string saif_file;

    initial begin
        if (!$value$plusargs("saif=%s", saif_file)) begin
            saif_file = "activity.saif";
        end
        $dumpfile(saif_file);
        $dumpvars(0, bench.dut);
    end

endmodule
