// Reference model of the matrix unit

`timescale 1ns/1ps

package mxu_model_pkg;

  localparam int CORES = 4;
  localparam int TILES = 4;
  localparam int SLOTS = 8;
  localparam int ROWS = 8;
  localparam int COLUMNS = 8;

  typedef enum logic [1:0] {
    OP_LOAD  = 2'd0,
    OP_MAC   = 2'd1,
    OP_MUL   = 2'd2,
    OP_STORE = 2'd3
  } op_t;

  // Register 5 reads the base layers of release 4.4 with metal revision 0
  localparam logic [31:0] REVISION = 32'h0000_4400;

  // ERROR bit of a STORE address off a 32-byte boundary
  localparam int ERROR_STORE_ADDRESS = 5;

  // Tell whether a STORE at this address sets that bit
  function automatic bit store_address_error(logic [31:0] addr);
    return addr[4:0] != 5'd0;
  endfunction

  class mxu_model;

    int          tile_value [CORES][TILES][ROWS][COLUMNS];
    logic [127:0] slot_value [CORES][SLOTS];
    longint      outer_products;
    longint      stores;

    function new();
      reset();
    endfunction

    // Clear every tile and slot
    function void reset();
      for (int c = 0; c < CORES; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_value[c][s] = '0;
        end
        for (int t = 0; t < TILES; t++) begin
          for (int i = 0; i < ROWS; i++) begin
            for (int j = 0; j < COLUMNS; j++) begin
              tile_value[c][t][i][j] = 0;
            end
          end
        end
      end
      outer_products = 0;
      stores = 0;
    endfunction

    // Land a beat in a slot
    function void load(int core, int slot, logic [127:0] beat);
      slot_value[core][slot] = beat;
    endfunction

    // Apply an outer product, added or written
    function void outer_product(int core, int tile, int slot, bit write);
      logic [127:0] operands;
      int a;
      int b;
      operands = slot_value[core][slot];
      for (int i = 0; i < ROWS; i++) begin
        a = int'($signed(operands[8*i +: 8]));
        for (int j = 0; j < COLUMNS; j++) begin
          b = int'($signed(operands[64 + 8*j +: 8]));
          if (write) begin
            tile_value[core][tile][i][j] = a * b;
          end else begin
            tile_value[core][tile][i][j] = tile_value[core][tile][i][j] + a * b;
          end
        end
      end
      outer_products++;
    endfunction

    // Return one row of a tile as it leaves on the store port
    function logic [255:0] row(int core, int tile, int index);
      logic [255:0] data;
      for (int j = 0; j < COLUMNS; j++) begin
        data[32*j +: 32] = tile_value[core][tile][index][j];
      end
      return data;
    endfunction

    // Apply one command in program order
    function void apply(int core, op_t op, int tile, int slot, logic [127:0] beat);
      case (op)
        OP_LOAD:  load(core, slot, beat);
        OP_MAC:   outer_product(core, tile, slot, 1'b0);
        OP_MUL:   outer_product(core, tile, slot, 1'b1);
        OP_STORE: stores++;
      endcase
    endfunction

  endclass

  // Stall cycles of the grid
  class mxu_stall_counter;

    logic [31:0] count;

    function new();
      reset();
    endfunction

    function void reset();
      count = '0;
    endfunction

    // Count a cycle in which some core's head is a MAC or MUL with its beat
    // landed and no MAC or MUL is granted
    function logic [31:0] step(logic [CORES-1:0] ready_heads, bit granted);
      if (ready_heads != '0 && !granted) begin
        count++;
      end
      return count;
    endfunction

  endclass

endpackage
