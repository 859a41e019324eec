// AHB-Lite register slave with zero wait states on the fabric clock.
module ffc_ahb_regs (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,            // only NONSEQ and SEQ matter
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,            // no register bit above 27
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // SETTINGS
  output logic        control_enable,
  output logic [11:0] threshold_h,
  output logic [11:0] threshold_v,
  output logic [10:0] field_lines,
  output logic        settings_written,      // one cycle after any settings register changed

  // REPORT FROM THE CORE
  input  logic [35:0] report,                // {field count, flushing, running, events}
  input  logic        report_update,
  input  logic        core_in_reset
);

  localparam logic [2:0] CONTROL     = 3'd0;
  localparam logic [2:0] THRESHOLD   = 3'd1;
  localparam logic [2:0] FIELD_LINES = 3'd2;
  localparam logic [2:0] STATUS      = 3'd3;
  localparam logic [2:0] ERROR       = 3'd4;
  localparam logic [2:0] IRQ_ENABLE  = 3'd5;
  localparam logic [2:0] FIELD_COUNT = 3'd6;

  logic        accept;
  logic        address_hit;
  logic [3:0]  byte_enable;
  logic        data_write;
  logic        data_hit;
  logic [2:0]  data_word;
  logic [3:0]  data_bytes;
  logic [27:0] write_mask;
  logic [31:0] threshold_word;
  logic        write_control;
  logic        write_threshold;
  logic        write_field_lines;
  logic        write_error;
  logic        write_irq_enable;
  logic [18:0] error;
  logic [18:0] error_next;
  logic [18:0] error_events;
  logic [18:0] irq_enable;
  logic [18:0] irq_enable_next;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_hit = ahb_haddr[11:5] == '0 && ahb_haddr[4:2] <= FIELD_COUNT;

  always_comb begin
    case (ahb_hsize)
      3'd0:    byte_enable = 4'b0001 << ahb_haddr[1:0];
      3'd1:    byte_enable = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  // Registers are written from ahb_hresetn directly, so a transfer in the
  // first cycle after reset is taken.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_write <= 1'b0;
      data_hit <= 1'b0;
      data_word <= '0;
      data_bytes <= '0;
    end else if (ahb_hready) begin
      data_write <= accept & ahb_hwrite;
      data_hit <= accept & address_hit;
      if (accept) begin
        data_word <= ahb_haddr[4:2];
        data_bytes <= byte_enable;
      end
    end
  end

  // DATA PHASE WRITES
  assign write_mask = {{4{data_bytes[3]}}, {8{data_bytes[2]}}, {8{data_bytes[1]}}, {8{data_bytes[0]}}};
  assign write_control = data_write & data_hit & (data_word == CONTROL);
  assign write_threshold = data_write & data_hit & (data_word == THRESHOLD);
  assign write_field_lines = data_write & data_hit & (data_word == FIELD_LINES);
  assign write_error = data_write & data_hit & (data_word == ERROR);
  assign write_irq_enable = data_write & data_hit & (data_word == IRQ_ENABLE);

  assign threshold_word = {4'b0, threshold_v, 4'b0, threshold_h};

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      control_enable <= 1'b0;
      threshold_h <= 12'h190;
      threshold_v <= 12'h190;
      field_lines <= 11'd1080;
      settings_written <= 1'b0;
    end else begin
      if (write_control && data_bytes[0])
        control_enable <= ahb_hwdata[0];
      if (write_threshold) begin
        threshold_h <= (threshold_h & ~write_mask[11:0]) | (ahb_hwdata[11:0] & write_mask[11:0]);
        threshold_v <= (threshold_v & ~write_mask[27:16]) | (ahb_hwdata[27:16] & write_mask[27:16]);
      end
      if (write_field_lines)
        field_lines <= (field_lines & ~write_mask[10:0]) | (ahb_hwdata[10:0] & write_mask[10:0]);
      settings_written <= write_control | write_threshold | write_field_lines;
    end
  end

  // ERROR AND INTERRUPT
  // An event sets its bit even when a write clears that bit in the same cycle.
  assign error_events = {core_in_reset, report_update ? report[17:0] : 18'b0};
  assign error_next = (error & ~(write_error ? ahb_hwdata[18:0] & write_mask[18:0] : 19'b0)) | error_events;
  assign irq_enable_next = write_irq_enable ? (irq_enable & ~write_mask[18:0]) | (ahb_hwdata[18:0] & write_mask[18:0])
                                            : irq_enable;

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      error <= '0;
      irq_enable <= '0;
      ahb_irq <= 1'b0;
    end else begin
      error <= error_next;
      irq_enable <= irq_enable_next;
      ahb_irq <= |(error_next & irq_enable_next);
    end
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (data_hit) begin
      case (data_word)
        CONTROL:     ahb_hrdata[0] = control_enable;
        THRESHOLD:   ahb_hrdata = threshold_word;
        FIELD_LINES: ahb_hrdata[10:0] = field_lines;
        STATUS:      ahb_hrdata[1:0] = report[19:18];
        ERROR:       ahb_hrdata[18:0] = error;
        IRQ_ENABLE:  ahb_hrdata[18:0] = irq_enable;
        FIELD_COUNT: ahb_hrdata[15:0] = report[35:20];
        default:     ahb_hrdata = '0;
      endcase
    end
  end

endmodule
