module workload_dump;
  string path;

  initial if ($value$plusargs("dump=%s", path)) begin
    $dumpfile(path);
    $dumpvars;
  end
endmodule
