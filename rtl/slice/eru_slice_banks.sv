// E-register data in four register file macros, with port arbitration
//
// Register r lives in bank r[1:0] at row r[8:2]. Each bank has one read and
// one write port. Reads go to the operand read of C2 first (one bank, or two
// for a CAS pair, in one row), then to a fill's acknowledgement read, then to
// a LOAD in D. Writes go to a fill first, then to a STORE, then to the clear
// after reset.
module eru_slice_banks (
  input  logic        clk,

  // operand read (C2), never refused
  input  logic        operand_read_en,
  input  logic        operand_read_pair,
  input  logic [8:0]  operand_read_reg,

  // acknowledgement read (F)
  input  logic        ack_read_en,
  input  logic [8:0]  ack_read_reg,
  output logic        ack_read_grant,

  // LOAD read (D)
  input  logic        load_read_en,
  input  logic [8:0]  load_read_reg,
  output logic        load_read_grant,

  // fill write (F), never refused
  input  logic        fill_write_en,
  input  logic [8:0]  fill_write_reg,
  input  logic [63:0] fill_write_data,

  // STORE write (D)
  input  logic [8:0]  store_reg,
  output logic        store_bank_free,
  input  logic        store_write_en,
  input  logic [63:0] store_write_data,

  // clear after reset
  input  logic        clear_en,
  input  logic [6:0]  clear_row,

  output logic [3:0][63:0] read_data
);

  // Read arbitration
  logic [3:0] operand_banks;
  logic [3:0] ack_banks;
  logic [3:0] load_banks;

  always_comb begin
    operand_banks = '0;
    if (operand_read_en) begin
      operand_banks[operand_read_reg[1:0]] = 1'b1;
      if (operand_read_pair) begin
        operand_banks[operand_read_reg[1:0] ^ 2'd1] = 1'b1;
      end
    end
  end

  assign ack_read_grant = ack_read_en & ~operand_banks[ack_read_reg[1:0]];

  always_comb begin
    ack_banks = '0;
    ack_banks[ack_read_reg[1:0]] = ack_read_grant;
  end

  assign load_read_grant = load_read_en
                         & ~operand_banks[load_read_reg[1:0]]
                         & ~ack_banks[load_read_reg[1:0]];

  always_comb begin
    load_banks = '0;
    load_banks[load_read_reg[1:0]] = load_read_grant;
  end

  // Write arbitration
  wire [1:0] fill_bank  = fill_write_reg[1:0];
  wire [1:0] store_bank = store_reg[1:0];

  assign store_bank_free = ~(fill_write_en & (fill_bank == store_bank));

  logic [3:0] fill_banks;
  logic [3:0] store_banks;

  always_comb begin
    fill_banks  = '0;
    store_banks = '0;
    fill_banks[fill_bank]   = fill_write_en;
    store_banks[store_bank] = store_write_en;
  end

  // Macros
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       ren;
    logic [6:0] raddr;
    logic       wen;
    logic [6:0] waddr;
    logic [63:0] wdata;

    assign ren = operand_banks[b] | ack_banks[b] | load_banks[b];

    always_comb begin
      if (operand_banks[b]) begin
        raddr = operand_read_reg[8:2];
      end else if (ack_banks[b]) begin
        raddr = ack_read_reg[8:2];
      end else begin
        raddr = load_read_reg[8:2];
      end
    end

    assign wen = fill_banks[b] | store_banks[b] | clear_en;

    // Address and data follow the fill or the clear, else the STORE, so
    // that the late STORE decision only drives the enable.
    always_comb begin
      if (fill_banks[b]) begin
        waddr = fill_write_reg[8:2];
        wdata = fill_write_data;
      end else if (clear_en) begin
        waddr = clear_row;
        wdata = '0;
      end else begin
        waddr = store_reg[8:2];
        wdata = store_write_data;
      end
    end

    eru_regfile u_regfile (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (read_data[b]),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
