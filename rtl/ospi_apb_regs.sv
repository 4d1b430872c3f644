module ospi_apb_regs (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  // apb4 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        access_pending,
  // register contents
  output logic [31:0] opcode,
  output logic [4:0]  dummy,
  output logic        addr4,
  output logic        mode_en,
  output logic [7:0]  mode_byte,
  output logic [3:0]  cs_high,
  output logic [3:0]  prefetch,
  output logic [1:0]  err_inject,
  // strobes at the write edge
  output logic        apply_write,
  output logic        invalidate_write,
  output logic        tag_clear,
  output logic        parity_clear,
  // status and events
  input  logic [1:0]  err_inject_taken,
  input  logic        invalidate_done,
  input  logic        check_fail,
  input  logic        apply_busy,
  input  logic        invalidate_busy,
  input  logic        core_ready,
  input  logic        flash_ready,
  input  logic [15:0] tag_errors,
  input  logic [15:0] parity_errors
);

  localparam logic [3:0] IndexId = 4'd0;
  localparam logic [3:0] IndexCtrl = 4'd1;
  localparam logic [3:0] IndexStatus = 4'd2;
  localparam logic [3:0] IndexOpcode = 4'd3;
  localparam logic [3:0] IndexTiming = 4'd4;
  localparam logic [3:0] IndexPrefetch = 4'd5;
  localparam logic [3:0] IndexIntStatus = 4'd6;
  localparam logic [3:0] IndexIntEnable = 4'd7;
  localparam logic [3:0] IndexTagErrors = 4'd8;
  localparam logic [3:0] IndexParityErrors = 4'd9;
  localparam logic [3:0] IndexErrInject = 4'd10;

  localparam logic [31:0] IdValue = 32'h4F535049;
  localparam logic [31:0] OpcodeReset = 32'hF30C11EE;

  logic [1:0] int_status;
  logic [1:0] int_enable;

  // setup phase decode
  logic [3:0]  index;
  logic        in_map;
  logic        read_only;
  logic        setup;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] timing_value;

  // byte offset within a word is ignored
  logic unused_offset;

  assign unused_offset = ^paddr[1:0];
  assign index = paddr[5:2];
  assign in_map = (paddr[11:6] == 6'd0) && (index <= IndexErrInject);
  assign read_only = (index == IndexId) || (index == IndexStatus);
  assign setup = psel & ~penable;

  assign status_value = {28'd0, flash_ready, core_ready, invalidate_busy, apply_busy};
  assign timing_value = {4'd0, cs_high, mode_byte, 3'd0, mode_en, 3'd0, addr4, 3'd0, dummy};

  always_comb begin
    case (index)
      IndexId:           read_value = IdValue;
      IndexStatus:       read_value = status_value;
      IndexOpcode:       read_value = opcode;
      IndexTiming:       read_value = timing_value;
      IndexPrefetch:     read_value = {28'd0, prefetch};
      IndexIntStatus:    read_value = {30'd0, int_status};
      IndexIntEnable:    read_value = {30'd0, int_enable};
      IndexTagErrors:    read_value = {16'd0, tag_errors};
      IndexParityErrors: read_value = {16'd0, parity_errors};
      IndexErrInject:    read_value = {30'd0, err_inject};
      default:           read_value = 32'd0;
    endcase
  end

  // The response is registered in the setup cycle, so no input pin reaches an
  // output pin within the same cycle. A transfer with the domain's reset at 1 in
  // its setup or its access cycle is refused with PSLVERR, reads 0 and writes
  // nothing.
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        access_write;
  logic [3:0]  access_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      prdata_q <= '0;
      pslverr_q <= setup;
      access_pending <= 1'b0;
      access_write <= 1'b0;
    end else begin
      prdata_q <= (setup && !pwrite && in_map) ? read_value : 32'd0;
      pslverr_q <= setup & (~in_map | (pwrite & read_only));
      access_pending <= setup;
      access_write <= setup & pwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      access_index <= index;
    end
  end

  assign prdata = rst ? 32'd0 : prdata_q;
  assign pslverr = pslverr_q | (rst & access_pending);
  assign pready = 1'b1;

  // access phase write strobes
  logic       write;
  logic [3:0] byte_write;

  assign write = access_pending & access_write & ~pslverr_q & ~rst;
  assign byte_write = write ? pstrb : 4'd0;

  logic select_ctrl;
  logic select_opcode;
  logic select_timing;
  logic select_prefetch;
  logic select_int_status;
  logic select_int_enable;
  logic select_err_inject;

  assign select_ctrl = (access_index == IndexCtrl);
  assign select_opcode = (access_index == IndexOpcode);
  assign select_timing = (access_index == IndexTiming);
  assign select_prefetch = (access_index == IndexPrefetch);
  assign select_int_status = (access_index == IndexIntStatus);
  assign select_int_enable = (access_index == IndexIntEnable);
  assign select_err_inject = (access_index == IndexErrInject);

  assign apply_write = select_ctrl & byte_write[0] & pwdata[0];
  assign invalidate_write = select_ctrl & byte_write[0] & pwdata[1];
  assign tag_clear = write & (access_index == IndexTagErrors);
  assign parity_clear = write & (access_index == IndexParityErrors);

  // configuration registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      opcode <= OpcodeReset;
      dummy <= 5'd8;
      addr4 <= 1'b1;
      mode_en <= 1'b0;
      mode_byte <= 8'd0;
      cs_high <= 4'd4;
      prefetch <= 4'hF;
      int_enable <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (select_opcode && byte_write[i]) begin
          opcode[8*i+:8] <= pwdata[8*i+:8];
        end
      end
      if (select_timing && byte_write[0]) begin
        dummy <= pwdata[4:0];
      end
      if (select_timing && byte_write[1]) begin
        addr4 <= pwdata[8];
        mode_en <= pwdata[12];
      end
      if (select_timing && byte_write[2]) begin
        mode_byte <= pwdata[23:16];
      end
      if (select_timing && byte_write[3]) begin
        cs_high <= pwdata[27:24];
      end
      if (select_prefetch && byte_write[0]) begin
        prefetch <= pwdata[3:0];
      end
      if (select_int_enable && byte_write[0]) begin
        int_enable <= pwdata[1:0];
      end
    end
  end

  // interrupt status, a new event wins over a clear in the same cycle
  logic [1:0] int_set;
  logic [1:0] int_clear;

  assign int_set = {invalidate_done, check_fail};
  assign int_clear = (select_int_status && byte_write[0]) ? pwdata[1:0] : 2'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      int_status <= 2'd0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
    end
  end

  // error injection, cleared once the core has taken it unless rewritten
  logic [1:0] inject_write_mask;

  assign inject_write_mask = (select_err_inject && byte_write[0]) ? 2'b11 : 2'b00;

  always_ff @(posedge gclk) begin
    if (rst) begin
      err_inject <= 2'd0;
    end else begin
      err_inject <= (err_inject & ~err_inject_taken & ~inject_write_mask) | (pwdata[1:0] & inject_write_mask);
    end
  end

  assign irq = |(int_status & int_enable) & ~rst;

endmodule
