// ============================================================================
// hwc_ahb_master.sv : AHB-Lite master with response checks
// ============================================================================

module hwc_ahb_master
  import hwc_pkg::*;
  import hwc_model::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,

  output logic                  hsel,
  output logic [CSR_ADDR_W-1:0] haddr,
  output logic [1:0]            htrans,
  output logic                  hwrite,
  output logic [2:0]            hsize,
  output logic [CSR_DATA_W-1:0] hwdata,
  input  logic                  hreadyout,
  input  logic [CSR_DATA_W-1:0] hrdata,
  input  logic                  hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  typedef struct {
    int                    id;
    bit                    write;
    logic [CSR_ADDR_W-1:0] addr;
    logic [CSR_DATA_W-1:0] wdata;
    logic [2:0]            size;
    bit                    select;
  } request_t;

  request_t requests[$];
  ahb_result_t  results[int];
  int       next_id;

  bit       address_busy;
  request_t address_request;
  bit       data_busy;
  request_t data_request;
  bit       error_first;
  bit       idle_select;
  int       wait_states;

  initial begin
    next_id      = 0;
    address_busy = 0;
    data_busy    = 0;
    error_first  = 0;
    idle_select  = 0;
    wait_states  = 0;
    hsel         = 0;
    haddr        = '0;
    htrans       = TRANS_IDLE;
    hwrite       = 0;
    hsize        = 3'd2;
    hwdata       = '0;
  end

  // ==========================================================================
  // Bench interface
  // ==========================================================================

  function automatic int submit(bit write, logic [CSR_ADDR_W-1:0] addr,
                                logic [CSR_DATA_W-1:0] wdata, logic [2:0] size, bit select);
    request_t request;
    request.id     = next_id;
    request.write  = write;
    request.addr   = addr;
    request.wdata  = wdata;
    request.size   = size;
    request.select = select;
    next_id++;
    requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_result(int id, output ahb_result_t result);
    while (!results.exists(id))
      @(posedge hclk);
    result = results[id];
    results.delete(id);
  endtask

  task automatic access(bit write, logic [CSR_ADDR_W-1:0] addr, logic [CSR_DATA_W-1:0] wdata,
                        logic [2:0] size, output logic [CSR_DATA_W-1:0] rdata,
                        output bit error, output bit abandoned);
    int      id;
    ahb_result_t result;
    id = submit(write, addr, wdata, size, 1);
    wait_result(id, result);
    rdata     = result.rdata;
    error     = result.error;
    abandoned = result.abandoned;
  endtask

  function automatic bit idle();
    return requests.size() == 0 && !address_busy && !data_busy;
  endfunction

  // Drives hsel high with IDLE transfers between accesses, which must get OKAY.
  function automatic void set_idle_select(bit value);
    idle_select = value;
  endfunction

  // ==========================================================================
  // Transfer engine
  // ==========================================================================

  always @(posedge hclk) begin
    ahb_result_t result;

    if (!hresetn) begin
      if (checks_on && (!hreadyout || hresp))
        bench_fail($sformatf("AHB hreadyout %0d hresp %0d while hresetn is low", hreadyout, hresp));
      if (data_busy) begin
        result.rdata     = '0;
        result.error     = 0;
        result.abandoned = 1;
        results[data_request.id] = result;
      end
      if (address_busy) begin
        result.rdata     = '0;
        result.error     = 0;
        result.abandoned = 1;
        results[address_request.id] = result;
      end
      address_busy <= 0;
      data_busy    <= 0;
      error_first  <= 0;
      wait_states  <= 0;
      hsel         <= 0;
      htrans       <= TRANS_IDLE;
    end else begin
      // Response rules
      if (checks_on) begin
        if (error_first && !(hresp && hreadyout))
          bench_fail("AHB ERROR response not completed in its second cycle");
        if (!error_first && hresp && hreadyout)
          bench_fail("AHB ERROR response without its first cycle");
        if (!data_busy && (!hreadyout || hresp))
          bench_fail($sformatf("AHB hreadyout %0d hresp %0d with no transfer in data phase",
                               hreadyout, hresp));
      end
      error_first <= hresp && !hreadyout;
      wait_states <= hreadyout ? 0 : wait_states + 1;
      if (wait_states == 2000)
        bench_fail($sformatf("AHB transfer to %h held by hreadyout for 2000 cycles", data_request.addr));

      if (hreadyout) begin
        // Data phase ends
        if (data_busy) begin
          result.rdata     = hrdata;
          result.error     = hresp;
          result.abandoned = 0;
          results[data_request.id] = result;
          if (trace_on)
            $display("%0d ahb %s %h data %h error %0d", now_cycle, data_request.write ? "write" : "read",
                     data_request.addr, data_request.write ? data_request.wdata : hrdata, hresp);
        end

        // Address phase moves to data phase
        data_busy    <= address_busy && address_request.select;
        data_request <= address_request;
        if (address_busy && !address_request.select) begin
          result.rdata     = '0;
          result.error     = 0;
          result.abandoned = 0;
          results[address_request.id] = result;
        end
        if (address_busy && address_request.write)
          hwdata <= address_request.wdata;

        // Next address phase
        if (requests.size() != 0) begin
          address_request = requests.pop_front();
          address_busy <= 1;
          hsel         <= address_request.select;
          htrans       <= TRANS_NONSEQ;
          haddr        <= address_request.addr;
          hwrite       <= address_request.write;
          hsize        <= address_request.size;
        end else begin
          address_busy <= 0;
          hsel         <= idle_select;
          htrans       <= TRANS_IDLE;
        end
      end
    end
  end

endmodule
