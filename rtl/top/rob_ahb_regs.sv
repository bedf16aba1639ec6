// AHB-Lite register slave of the top on clk_quarter.
module rob_ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      ahb_haddr,        // the decoder selects the block, so only bits 11:0 are read
  input  logic [1:0]       ahb_htrans,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic             ahb_hready,
  input  logic             core_rst_n,
  input  logic             half_rst_n,
  input  logic [31:0]      reg_rdata,
  input  logic [7:0][15:0] st_data,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             pick_enable,
  output logic             counter_clear_toggle,
  output logic [6:0]       reg_addr,
  output logic [2:0]       st_sel
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  typedef enum logic [2:0] {
    DATA_NONE,
    DATA_WRITE,
    DATA_READ_WAIT,
    DATA_READ_LAST,
    DATA_ERROR_FIRST,
    DATA_ERROR_LAST
  } data_phase_t;

  typedef enum logic [1:0] {
    SOURCE_LOCAL,
    SOURCE_CORE,
    SOURCE_PORT
  } read_source_t;

  typedef enum logic [1:0] {
    LOCAL_ID,
    LOCAL_CTRL,
    LOCAL_STATUS,
    LOCAL_ZERO
  } local_word_t;

  // ADDRESS DECODE
  logic         accept;
  logic [11:0]  offset;
  logic         size_ok;
  logic         mapped;
  logic         core_domain;
  logic         half_domain;
  logic         bad_access;
  logic         is_ctrl;
  logic         is_clear;
  read_source_t decode_source;
  local_word_t  decode_local;
  logic [6:0]   decode_reg_addr;

  assign accept  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign offset  = ahb_haddr[11:0];
  assign size_ok = (ahb_hsize == 3'b010) & (offset[1:0] == 2'b00);

  always_comb begin
    mapped          = 1'b0;
    core_domain     = 1'b0;
    half_domain     = 1'b0;
    is_ctrl         = 1'b0;
    is_clear        = 1'b0;
    decode_source   = SOURCE_LOCAL;
    decode_local    = LOCAL_ZERO;
    decode_reg_addr = 7'd0;

    case (offset[11:8])
      4'h0: begin
        case (offset[7:2])
          6'h00: begin
            mapped       = 1'b1;
            decode_local = LOCAL_ID;
          end
          6'h01: begin
            mapped       = 1'b1;
            is_ctrl      = 1'b1;
            decode_local = LOCAL_CTRL;
          end
          6'h02: begin
            mapped          = 1'b1;
            decode_local    = LOCAL_STATUS;
            decode_reg_addr = 7'b11_00000;
          end
          6'h04, 6'h05, 6'h06, 6'h07: begin
            mapped          = 1'b1;
            core_domain     = 1'b1;
            decode_source   = SOURCE_CORE;
            decode_reg_addr = {5'b00_000, offset[3:2]};
          end
          6'h08: begin
            mapped      = 1'b1;
            core_domain = 1'b1;
            is_clear    = 1'b1;
          end
          default: begin
            mapped = 1'b0;
          end
        endcase
      end
      4'h1: begin
        mapped        = (offset[4:2] <= 3'd4);
        half_domain   = 1'b1;
        decode_source = SOURCE_PORT;
      end
      4'h2: begin
        mapped          = ~offset[7];
        core_domain     = 1'b1;
        decode_source   = SOURCE_CORE;
        decode_reg_addr = {2'b01, offset[6:2]};
      end
      4'h3: begin
        mapped          = ~offset[7];
        core_domain     = 1'b1;
        decode_source   = SOURCE_CORE;
        decode_reg_addr = {2'b10, offset[6:2]};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // The domain test uses the synchronized resets as timed levels at the address phase.
  assign bad_access = ~size_ok
                    | ~mapped
                    | (core_domain & ~core_rst_n)
                    | (half_domain & ~half_rst_n);

  // DATA PHASE
  data_phase_t  data_phase;
  data_phase_t  data_phase_next;
  read_source_t read_source;
  local_word_t  read_local;
  logic [2:0]   read_port;
  logic         write_ctrl;
  logic         write_clear;
  logic         phase_done;

  // A data phase that ends this cycle lets the next address phase in.
  assign phase_done = (data_phase != DATA_READ_WAIT) & (data_phase != DATA_ERROR_FIRST);

  always_comb begin
    if (data_phase == DATA_READ_WAIT) begin
      data_phase_next = DATA_READ_LAST;
    end else if (data_phase == DATA_ERROR_FIRST) begin
      data_phase_next = DATA_ERROR_LAST;
    end else if (!accept) begin
      data_phase_next = DATA_NONE;
    end else if (bad_access) begin
      data_phase_next = DATA_ERROR_FIRST;
    end else if (ahb_hwrite) begin
      data_phase_next = DATA_WRITE;
    end else begin
      data_phase_next = DATA_READ_WAIT;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase  <= DATA_NONE;
      read_source <= SOURCE_LOCAL;
      read_local  <= LOCAL_ZERO;
      read_port   <= 3'd0;
      reg_addr    <= 7'd0;
      st_sel      <= 3'd0;
      write_ctrl  <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      data_phase  <= data_phase_next;
      write_ctrl  <= 1'b0;
      write_clear <= 1'b0;
      if (phase_done && accept && !bad_access) begin
        if (ahb_hwrite) begin
          write_ctrl  <= is_ctrl;
          write_clear <= is_clear;
        end else begin
          read_source <= decode_source;
          read_local  <= decode_local;
          read_port   <= offset[7:5];
          reg_addr    <= decode_reg_addr;
          st_sel      <= offset[4:2];
        end
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pick_enable          <= 1'b1;
      counter_clear_toggle <= 1'b0;
    end else if ((data_phase == DATA_WRITE) && ahb_hready) begin
      if (write_ctrl) begin
        pick_enable <= ahb_hwdata[0];
      end
      if (write_clear && ahb_hwdata[0]) begin
        counter_clear_toggle <= ~counter_clear_toggle;
      end
    end
  end

  // READ CAPTURE
  // Core and port values cross into clk_quarter here, at the end of the wait state.
  logic [31:0] local_value;
  logic [31:0] read_value;
  logic [31:0] read_data;

  always_comb begin
    case (read_local)
      LOCAL_ID:     local_value = ID_VALUE;
      LOCAL_CTRL:   local_value = {31'd0, pick_enable};
      LOCAL_STATUS: local_value = {29'd0, core_rst_n & reg_rdata[0], ~half_rst_n, ~core_rst_n};
      default:      local_value = 32'd0;
    endcase
  end

  always_comb begin
    case (read_source)
      SOURCE_CORE: read_value = reg_rdata;
      SOURCE_PORT: read_value = {16'd0, st_data[read_port]};
      default:     read_value = local_value;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_data <= 32'd0;
    end else if (data_phase == DATA_READ_WAIT) begin
      read_data <= read_value;
    end
  end

  // RESPONSE
  // hreadyout and hresp are forced while hresetn is low, before the first
  // clock edge has cleared the data phase.
  assign ahb_hreadyout = ~hresetn | ((data_phase != DATA_READ_WAIT) & (data_phase != DATA_ERROR_FIRST));
  assign ahb_hresp     = hresetn & ((data_phase == DATA_ERROR_FIRST) | (data_phase == DATA_ERROR_LAST));
  assign ahb_hrdata    = read_data;

endmodule
