// Memory self-test controller

module vpa_memory_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [7:0]  mismatch,
  output logic        busy,
  output logic        select,
  output logic        enable_256,
  output logic        enable_64,
  output logic        read,
  output logic        write,
  output logic [7:0]  address,
  output logic [4:0]  data_even,
  output logic [4:0]  data_odd,
  output logic [4:0]  mask_even,
  output logic [4:0]  mask_odd,
  output logic        capture_256,
  output logic        capture_64,
  output logic        expected_even,
  output logic        expected_odd,
  output logic        report,
  output logic [71:0] result
);

  // Steps 0 to 5 march over the alternating background, 6 to 11 over the solid one, and 12 is the mask step
  localparam logic [3:0] LAST_STEP = 4'd12;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DROP,
    FINISH
  } test_state_t;

  logic        test_clk;
  test_state_t state;
  logic        pace;
  logic [3:0]  step;
  logic [2:0]  phase;
  logic [7:0]  word;
  logic [2:0]  element;
  logic        background;
  logic        descending;
  logic        mask_step;
  logic [2:0]  last_phase;
  logic        last_word;
  logic        last_operation;
  logic [3:0]  next_step;
  logic        next_descending;
  logic        running;
  logic        step_read;
  logic        step_value;
  logic        even_value;
  logic        odd_value;
  logic        even_mask;
  logic        odd_mask;
  logic        check_256;
  logic        check_64;
  logic [7:0]  checked_address;

  // Clock the controller only around a test
  vpa_clock_gate u_test_gate (
    .clk(clk),
    .enable(request | (state != IDLE) | report),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  // Element and background of the step
  assign mask_step = step == LAST_STEP;
  assign background = step < 4'd6;
  assign element = background ? step[2:0] : 3'(step - 4'd6);
  assign descending = ~mask_step & ((element == 3'd3) | (element == 3'd4));
  assign last_phase = mask_step ? 3'd5 : ((element == 3'd0) | (element == 3'd5)) ? 3'd0 : 3'd1;
  assign last_word = descending ? (word == 8'd0) : (word == 8'hFF);
  assign last_operation = mask_step & (phase == 3'd5) & (word == 8'hFF);
  assign next_step = step + 4'd1;
  assign next_descending = (next_step == 4'd3) | (next_step == 4'd4) | (next_step == 4'd9) | (next_step == 4'd10);

  // Next operation, whose even and odd values are the data of a write or the expected word of a read
  // The mask step writes ones with the even mask bits, then zeros on the even and ones on the odd bits with
  // the odd mask bits, then zeros with the even mask bits, and reads after each write, so that each parity
  // changes while the other is held and a mask pin stuck at either value leaves a wrong bit.
  always_comb begin
    step_read = 1'b0;
    step_value = 1'b0;
    even_value = 1'b0;
    odd_value = 1'b0;
    even_mask = 1'b1;
    odd_mask = 1'b1;
    if (mask_step) begin
      step_read = phase[0];
      even_value = (phase == 3'd0) | (phase == 3'd1) | (phase == 3'd3);
      odd_value = (phase != 3'd1) & (phase != 3'd4);
      even_mask = (phase == 3'd0) | (phase == 3'd4);
      odd_mask = phase == 3'd2;
    end else begin
      case (element)
        3'd0: step_read = 1'b0;
        3'd5: step_read = 1'b1;
        default: step_read = phase == 3'd0;
      endcase
      case (element)
        3'd1, 3'd3: step_value = phase == 3'd1;
        3'd2, 3'd4: step_value = phase == 3'd0;
        default: step_value = 1'b0;
      endcase
      even_value = step_value ^ background;
      odd_value = step_value;
    end
  end

  // Sequence, one operation every second cycle, presented to the macros from registers one edge later
  // An operation on every cycle drew 58 mW at 137.5 MHz, so the test would pass the block's budget at
  // 150 MHz; each operation still runs at the clock's speed.
  assign running = (state == RUN) & ~pace;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      select <= 1'b0;
      pace <= 1'b0;
      step <= 4'd0;
      phase <= 3'd0;
      word <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= RUN;
            select <= 1'b1;
          end
        end
        RUN: begin
          pace <= ~pace;
          if (pace) begin
            if (last_operation) begin
              state <= DROP;
              step <= 4'd0;
              phase <= 3'd0;
              word <= 8'd0;
            end else if (phase != last_phase) begin
              phase <= phase + 3'd1;
            end else if (last_word) begin
              phase <= 3'd0;
              step <= next_step;
              word <= next_descending ? 8'hFF : 8'd0;
            end else begin
              phase <= 3'd0;
              word <= descending ? word - 8'd1 : word + 8'd1;
            end
          end
        end
        // Drop the port select one edge after the last operation, with every enable low around it, and
        // report once the last read is compared
        DROP: begin
          state <= FINISH;
          select <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | report;

  // Operation registers, with a copy of the data and mask values for each channel and for each macro outside
  // the wall, since each value reaches 16 to 64 pins there
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_256 <= 1'b0;
      enable_64 <= 1'b0;
      read <= 1'b0;
      write <= 1'b0;
      address <= 8'd0;
    end else begin
      enable_256 <= running;
      enable_64 <= running & (word[7:6] == 2'd0);
      read <= running & step_read;
      write <= running & ~step_read;
      address <= word;
    end
  end

  for (genvar g = 0; g < 5; g++) begin : port_group
    (* keep *) logic data_even_copy;
    (* keep *) logic data_odd_copy;
    (* keep *) logic mask_even_copy;
    (* keep *) logic mask_odd_copy;

    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_even_copy <= 1'b0;
        data_odd_copy <= 1'b0;
        mask_even_copy <= 1'b0;
        mask_odd_copy <= 1'b0;
      end else begin
        data_even_copy <= even_value;
        data_odd_copy <= odd_value;
        mask_even_copy <= even_mask;
        mask_odd_copy <= odd_mask;
      end
    end

    assign data_even[g] = data_even_copy;
    assign data_odd[g] = data_odd_copy;
    assign mask_even[g] = mask_even_copy;
    assign mask_odd[g] = mask_odd_copy;
  end

  // Read data at the capture registers one edge after the read, compared in the next cycle
  // The operation registers hold a read for the edges before and after it, since operations come every second
  // cycle, so the address and expected values need one register each to reach the compare.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_256 <= 1'b0;
      capture_64 <= 1'b0;
      check_256 <= 1'b0;
      check_64 <= 1'b0;
      checked_address <= 8'd0;
      expected_even <= 1'b0;
      expected_odd <= 1'b0;
      report <= 1'b0;
    end else begin
      capture_256 <= enable_256 & read;
      capture_64 <= enable_64 & read;
      check_256 <= capture_256;
      check_64 <= capture_64;
      checked_address <= address;
      expected_even <= port_group[0].data_even_copy;
      expected_odd <= port_group[0].data_odd_copy;
      report <= state == FINISH;
    end
  end

  // Fail flags and first failing addresses, cleared as a test starts
  // The current macros hold 64 words, so their addresses have six bits.
  for (genvar m = 0; m < 8; m++) begin : macro_result
    localparam int BITS = ((m == 4) || (m == 5)) ? 6 : 8;

    logic            check;
    logic            failed;
    logic [BITS-1:0] first_address;

    assign check = ((m == 4) || (m == 5)) ? check_64 : check_256;

    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        failed <= 1'b0;
        first_address <= '0;
      end else if ((state == IDLE) & request) begin
        failed <= 1'b0;
        first_address <= '0;
      end else if (check & mismatch[m] & ~failed) begin
        failed <= 1'b1;
        first_address <= checked_address[BITS-1:0];
      end
    end

    assign result[m] = failed;
    assign result[8 * m + 15 -: 8] = 8'(first_address);
  end

endmodule
