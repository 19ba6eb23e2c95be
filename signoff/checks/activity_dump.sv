module activity_dump;

  string file;

  // nets of the listed scopes only, so that the cells' own inner nets stay out of the dump
  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, `ACTIVITY_SCOPES);
    end
  end

endmodule
