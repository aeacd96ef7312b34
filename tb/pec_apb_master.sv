module pec_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import pec_tb_pkg::*;

  int unsigned wait_limit;
  int unsigned random_state;
  int unsigned completed;
  bit trace;
  real drive_delay;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    drive_delay = 0.1;
    wait_limit = 40;
    random_state = seed_state(1, 3);
    completed = 0;
    trace = $test$plusargs("apb_trace");
  end

  // drives change a little after the pclk edge; a drive made at the edge itself would be
  // taken on that edge under Verilator's scheduling
  task automatic drive_idle();
    #(drive_delay);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // a setup phase with no access phase, for a slave that must not answer it
  task automatic setup_only(input logic [11:0] address);
    #(drive_delay);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
  endtask

  // the setup phase is sampled on the first pclk edge that follows the drive
  task automatic transfer(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output bit          error,
    output int          wait_states,
    output bit          aborted
  );
    read_data = '0;
    error = 0;
    wait_states = 0;
    aborted = 0;
    #(drive_delay);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : next_random(random_state);

    @(posedge pclk);
    if (!presetn) begin
      drive_idle();
      aborted = 1;
      return;
    end
    #(drive_delay);
    penable = 1'b1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        drive_idle();
        aborted = 1;
        return;
      end
      if ($isunknown(pready)) begin
        report_error($sformatf("apb_pready unknown in the access phase at %h", address));
      end else if (pready) begin
        if ($isunknown(pslverr))
          report_error($sformatf("apb_pslverr unknown at the end of an access to %h", address));
        if (!write && $isunknown(prdata))
          report_error($sformatf("apb_prdata unknown in a read of %h: %h", address, prdata));
        read_data = prdata;
        error = pslverr === 1'b1;
        completed++;
        if (trace)
          $display("apb %0.3f ns: %s %h data %h pslverr %0d wait states %0d", $realtime,
                   write ? "write" : "read ", address, write ? write_data : prdata, error, wait_states);
        drive_idle();
        return;
      end
      wait_states++;
      if (wait_states > wait_limit) begin
        report_error($sformatf("apb %s of %h got no apb_pready in %0d cycles",
                               write ? "write" : "read", address, wait_limit));
        drive_idle();
        aborted = 1;
        return;
      end
    end
  endtask

endmodule
