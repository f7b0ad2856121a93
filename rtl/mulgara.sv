// Mulgara-EC top level

`include "mulgara_config.svh"

module mulgara #(
    parameter int LANES = `MULGARA_LANES
) (
    input  logic        clk,
    input  logic        aclk,
    input  logic        rst_n,
    input  logic        aresetn,

    input  logic        rx_valid,
    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    output logic        tx_valid,
    output logic [15:0] tx_i,
    output logic [15:0] tx_q,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [12:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [12:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        alarm_raw,
    output logic        alarm_residual,
    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched into the netlist after synthesis, so the RTL leaves scan_in unread
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // Resets
    logic core_rst_n;
    logic axi_rst_n;

    // Front end
    logic         rx_strobe;
    logic         tx_last;
    logic         tx_eligible;
    logic         raw_valid;
    logic [7:0]   raw_sample;
    logic         res_valid;
    logic [7:0]   res_sample;

    // Canceller
    logic [36:0]  est_i;
    logic [36:0]  est_q;
    logic         overrun;
    logic [143:0] active_delay;
    logic [511:0] active_coef;
    logic         canc_select;
    logic         canc_write;
    logic [8:0]   canc_address;
    logic [31:0]  canc_write_data;
    logic [31:0]  canc_read_data;

    // Tap control
    logic         run_start;
    logic         tap_copy;
    logic         run_busy;
    logic [143:0] shadow_delay;
    logic [511:0] shadow_coef;
    logic         alarm_changed;
    logic [15:0]  raw_power;
    logic [15:0]  res_power;
    logic [8:0]   raw_peak_lag;
    logic [16:0]  raw_peak_mag;
    logic [8:0]   res_peak_lag;
    logic [16:0]  res_peak_mag;
    logic [143:0] peak_list_lag;
    logic [271:0] peak_list_mag;

    // Correlator group
    logic         peak_valid;
    logic         peak_path;
    logic         peak_found;
    logic [8:0]   peak_lag;
    logic [16:0]  peak_mag;
    logic [17:0]  peak_re;
    logic [17:0]  peak_im;
    logic         power_valid;
    logic         power_path;
    logic [15:0]  power;
    logic         profile_done;
    logic         profile_written;
    logic         hold_active;
    logic         raw_hist_select;
    logic         raw_hist_write;
    logic [7:0]   raw_hist_address;
    logic [31:0]  raw_hist_write_data;
    logic [31:0]  raw_hist_read_data;
    logic         res_hist_select;
    logic         res_hist_write;
    logic [7:0]   res_hist_address;
    logic [31:0]  res_hist_write_data;
    logic [31:0]  res_hist_read_data;
    logic         prof_raw_select;
    logic         prof_raw_write;
    logic [8:0]   prof_raw_address;
    logic [31:0]  prof_raw_write_data;
    logic [31:0]  prof_raw_read_data;
    logic         prof_res_select;
    logic         prof_res_write;
    logic [8:0]   prof_res_address;
    logic [31:0]  prof_res_write_data;
    logic [31:0]  prof_res_read_data;
    logic         profile_read_request;
    logic         profile_read_path;
    logic [8:0]   profile_read_address;
    logic         profile_read_done;
    logic [31:0]  profile_read_data;

    // AXI slave to register file
    logic         request;
    logic         request_write;
    logic [12:0]  request_address;
    logic [31:0]  request_data;
    logic [3:0]   request_strobe;
    logic         acknowledge;
    logic [31:0]  acknowledge_data;
    logic         acknowledge_error;
    logic         core_in_reset;
    logic         axi_in_reset;

    // Register file parameters
    logic         cancel_enable;
    logic         adapt_enable;
    logic         hold;
    logic [3:0]   quant_shift;
    logic [3:0]   mu;
    logic [8:0]   min_lag;
    logic [7:0]   keep;
    logic [7:0]   alarm_raw_threshold;
    logic [7:0]   alarm_res_threshold;
    logic [15:0]  power_floor;

    // Reset synchronizers
    mulgara_reset_sync u_rst_core (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .test_mode   (test_mode),
        .reset_n     (core_rst_n)
    );

    mulgara_reset_sync u_rst_axi (
        .clk         (aclk),
        .reset_pin_n (aresetn),
        .test_mode   (test_mode),
        .reset_n     (axi_rst_n)
    );

    // Datapath group
    mulgara_front_end u_front (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .rx_valid      (rx_valid),
        .rx_i          (rx_i),
        .rx_q          (rx_q),
        .est_i         (est_i),
        .est_q         (est_q),
        .cancel_enable (cancel_enable),
        .quant_shift   (quant_shift),
        .rx_strobe     (rx_strobe),
        .tx_valid      (tx_valid),
        .tx_i          (tx_i),
        .tx_q          (tx_q),
        .tx_last       (tx_last),
        .tx_eligible   (tx_eligible),
        .raw_valid     (raw_valid),
        .raw_sample    (raw_sample),
        .res_valid     (res_valid),
        .res_sample    (res_sample)
    );

    mulgara_canceller u_canc (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .rx_strobe       (rx_strobe),
        .tx_i            (tx_i),
        .tx_q            (tx_q),
        .tap_copy        (tap_copy),
        .shadow_delay    (shadow_delay),
        .shadow_coef     (shadow_coef),
        .est_i           (est_i),
        .est_q           (est_q),
        .overrun         (overrun),
        .active_delay    (active_delay),
        .active_coef     (active_coef),
        .canc_select     (canc_select),
        .canc_write      (canc_write),
        .canc_address    (canc_address),
        .canc_write_data (canc_write_data),
        .canc_read_data  (canc_read_data)
    );

    mulgara_tap_control u_tapctl (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .scan_en             (scan_en),
        .tx_valid            (tx_valid),
        .tx_last             (tx_last),
        .tx_eligible         (tx_eligible),
        .peak_valid          (peak_valid),
        .peak_path           (peak_path),
        .peak_found          (peak_found),
        .peak_lag            (peak_lag),
        .peak_mag            (peak_mag),
        .peak_re             (peak_re),
        .peak_im             (peak_im),
        .power_valid         (power_valid),
        .power_path          (power_path),
        .power               (power),
        .profile_done        (profile_done),
        .adapt_enable        (adapt_enable),
        .mu                  (mu),
        .keep                (keep),
        .alarm_raw_threshold (alarm_raw_threshold),
        .alarm_res_threshold (alarm_res_threshold),
        .power_floor         (power_floor),
        .run_start           (run_start),
        .tap_copy            (tap_copy),
        .run_busy            (run_busy),
        // No unit needs the end of a run beyond run_busy falling
        /* verilator lint_off PINCONNECTEMPTY */
        .run_done            (),
        /* verilator lint_on PINCONNECTEMPTY */
        .shadow_delay        (shadow_delay),
        .shadow_coef         (shadow_coef),
        .alarm_raw           (alarm_raw),
        .alarm_residual      (alarm_residual),
        .alarm_changed       (alarm_changed),
        .raw_power           (raw_power),
        .res_power           (res_power),
        .raw_peak_lag        (raw_peak_lag),
        .raw_peak_mag        (raw_peak_mag),
        .res_peak_lag        (res_peak_lag),
        .res_peak_mag        (res_peak_mag),
        .peak_list_lag       (peak_list_lag),
        .peak_list_mag       (peak_list_mag)
    );

    // Correlator group
    mulgara_correlator #(
        .LANES (LANES)
    ) u_corr (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .raw_valid            (raw_valid),
        .raw_sample           (raw_sample),
        .res_valid            (res_valid),
        .res_sample           (res_sample),
        .run_start            (run_start),
        .hold                 (hold),
        .min_lag              (min_lag),
        .hold_active          (hold_active),
        .peak_valid           (peak_valid),
        .peak_path            (peak_path),
        .peak_found           (peak_found),
        .peak_lag             (peak_lag),
        .peak_mag             (peak_mag),
        .peak_re              (peak_re),
        .peak_im              (peak_im),
        .power_valid          (power_valid),
        .power_path           (power_path),
        .power                (power),
        .profile_done         (profile_done),
        .profile_written      (profile_written),
        .profile_read_request (profile_read_request),
        .profile_read_path    (profile_read_path),
        .profile_read_address (profile_read_address),
        .profile_read_done    (profile_read_done),
        .profile_read_data    (profile_read_data),
        .raw_hist_select      (raw_hist_select),
        .raw_hist_write       (raw_hist_write),
        .raw_hist_address     (raw_hist_address),
        .raw_hist_write_data  (raw_hist_write_data),
        .raw_hist_read_data   (raw_hist_read_data),
        .res_hist_select      (res_hist_select),
        .res_hist_write       (res_hist_write),
        .res_hist_address     (res_hist_address),
        .res_hist_write_data  (res_hist_write_data),
        .res_hist_read_data   (res_hist_read_data),
        .prof_raw_select      (prof_raw_select),
        .prof_raw_write       (prof_raw_write),
        .prof_raw_address     (prof_raw_address),
        .prof_raw_write_data  (prof_raw_write_data),
        .prof_raw_read_data   (prof_raw_read_data),
        .prof_res_select      (prof_res_select),
        .prof_res_write       (prof_res_write),
        .prof_res_address     (prof_res_address),
        .prof_res_write_data  (prof_res_write_data),
        .prof_res_read_data   (prof_res_read_data)
    );

    // Register access
    mulgara_axi_slave u_axi (
        .aclk              (aclk),
        .axi_rst_n         (axi_rst_n),
        .scan_en           (scan_en),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_strobe    (request_strobe),
        .acknowledge       (acknowledge),
        .acknowledge_data  (acknowledge_data),
        .acknowledge_error (acknowledge_error),
        .core_in_reset     (core_in_reset),
        .axi_in_reset      (axi_in_reset)
    );

    mulgara_registers #(
        .LANES (LANES)
    ) u_regs (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .request              (request),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_data         (request_data),
        .request_strobe       (request_strobe),
        .acknowledge          (acknowledge),
        .acknowledge_data     (acknowledge_data),
        .acknowledge_error    (acknowledge_error),
        .core_in_reset        (core_in_reset),
        .axi_in_reset         (axi_in_reset),
        .cancel_enable        (cancel_enable),
        .adapt_enable         (adapt_enable),
        .hold                 (hold),
        .quant_shift          (quant_shift),
        .mu                   (mu),
        .min_lag              (min_lag),
        .keep                 (keep),
        .alarm_raw_threshold  (alarm_raw_threshold),
        .alarm_res_threshold  (alarm_res_threshold),
        .power_floor          (power_floor),
        .alarm_raw            (alarm_raw),
        .alarm_residual       (alarm_residual),
        .alarm_changed        (alarm_changed),
        .run_start            (run_start),
        .run_busy             (run_busy),
        .tap_copy             (tap_copy),
        .overrun              (overrun),
        .hold_active          (hold_active),
        .profile_done         (profile_done),
        .profile_written      (profile_written),
        .raw_power            (raw_power),
        .res_power            (res_power),
        .raw_peak_lag         (raw_peak_lag),
        .raw_peak_mag         (raw_peak_mag),
        .res_peak_lag         (res_peak_lag),
        .res_peak_mag         (res_peak_mag),
        .peak_list_lag        (peak_list_lag),
        .peak_list_mag        (peak_list_mag),
        .active_delay         (active_delay),
        .active_coef          (active_coef),
        .profile_read_request (profile_read_request),
        .profile_read_path    (profile_read_path),
        .profile_read_address (profile_read_address),
        .profile_read_done    (profile_read_done),
        .profile_read_data    (profile_read_data),
        .irq                  (irq)
    );

    // Memories
    mulgara_sram_512x32 u_canc_hist (
        .clk        (clk),
        .scan_en    (scan_en),
        .select     (canc_select),
        .write      (canc_write),
        .address    (canc_address),
        .write_data (canc_write_data),
        .read_data  (canc_read_data)
    );

    mulgara_sram_256x32 u_raw_hist (
        .clk        (clk),
        .scan_en    (scan_en),
        .select     (raw_hist_select),
        .write      (raw_hist_write),
        .address    (raw_hist_address),
        .write_data (raw_hist_write_data),
        .read_data  (raw_hist_read_data)
    );

    mulgara_sram_256x32 u_res_hist (
        .clk        (clk),
        .scan_en    (scan_en),
        .select     (res_hist_select),
        .write      (res_hist_write),
        .address    (res_hist_address),
        .write_data (res_hist_write_data),
        .read_data  (res_hist_read_data)
    );

    mulgara_sram_512x32 u_prof_raw (
        .clk        (clk),
        .scan_en    (scan_en),
        .select     (prof_raw_select),
        .write      (prof_raw_write),
        .address    (prof_raw_address),
        .write_data (prof_raw_write_data),
        .read_data  (prof_raw_read_data)
    );

    mulgara_sram_512x32 u_prof_res (
        .clk        (clk),
        .scan_en    (scan_en),
        .select     (prof_res_select),
        .write      (prof_res_write),
        .address    (prof_res_address),
        .write_data (prof_res_write_data),
        .read_data  (prof_res_read_data)
    );

    assign scan_out = 8'd0;

endmodule
