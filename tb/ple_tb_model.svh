// Layout rules of the reference model (model/ple_model.py), for the bench's scoreboard

localparam int LANES = 8;
localparam int DIES = 4;
localparam int RING_WORDS = 512;
localparam int SMALL_WORDS = 67;
localparam int LARGE_WORDS = 515;
localparam logic [31:0] ID_VALUE = 32'h504C_4501;
localparam logic [7:0] RESET_RATE_TABLE = 8'hE4;

function automatic int codeword_words(input int rate);
  return 520 - 8 * rate;
endfunction

function automatic int stripe_units(input int rate);
  return 16640 - 256 * rate;
endfunction

function automatic int stripe_words(input int rate);
  return stripe_units(rate) / 2;
endfunction

function automatic int data_bytes(input bit is_large);
  return is_large ? 4096 : 512;
endfunction

function automatic int footprint_units(input bit is_large);
  return is_large ? 1029 : 133;
endfunction

function automatic int burst_words(input bit is_large);
  return is_large ? LARGE_WORDS : SMALL_WORDS;
endfunction

function automatic int stream_beats(input bit is_large);
  return is_large ? 128 : 16;
endfunction

function automatic int rate_of_class(input logic [7:0] table_value, input int wear_class);
  return int'(table_value[2 * wear_class +: 2]);
endfunction

// sector data, as ple_model.data_word32
function automatic logic [31:0] data_word32(input int lane, input int sector, input int beat, input int index);
  logic [31:0] x;
  x = (32'(lane) << 27) | (32'(sector & 32'hFFFF) << 11) | (32'(beat & 32'hFF) << 3) | 32'(index);
  x = x * 32'h9E37_79B1;
  x = x ^ (x >> 15);
  x = x * 32'h85EB_CA77;
  x = x ^ (x >> 13);
  return x;
endfunction

function automatic logic [255:0] beat_data(input int lane, input int sector, input int beat);
  logic [255:0] value;
  for (int j = 0; j < 8; j++) begin
    value[32*j +: 32] = data_word32(lane, sector, beat, j);
  end
  return value;
endfunction

// CRC-32 of IEEE 802.3, reflected, as zlib's crc32
logic [31:0] crc_table [256];

function automatic void crc_table_init();
  logic [31:0] c;
  for (int n = 0; n < 256; n++) begin
    c = 32'(n);
    for (int k = 0; k < 8; k++) begin
      c = c[0] ? (32'hEDB8_8320 ^ (c >> 1)) : (c >> 1);
    end
    crc_table[n] = c;
  end
endfunction

// descriptor fields
function automatic int desc_lane(input logic [63:0] d);
  return int'(d[34:32]);
endfunction

function automatic int desc_die(input logic [63:0] d);
  return int'(d[36:35]);
endfunction

function automatic int desc_class(input logic [63:0] d);
  return int'(d[38:37]);
endfunction

function automatic bit desc_large(input logic [63:0] d);
  return d[39];
endfunction

// entry fields of tests/cases/*.hex (see model/gen_cases.py)
function automatic logic [63:0] entry_desc(input logic [255:0] e);
  return e[63:0];
endfunction

function automatic int entry_beats(input logic [255:0] e);
  return int'(e[79:64]);
endfunction

function automatic int entry_epoch(input logic [255:0] e);
  return int'(e[83:80]);
endfunction

function automatic bit entry_discard(input logic [255:0] e);
  return e[84];
endfunction

function automatic bit entry_known(input logic [255:0] e);
  return e[85];
endfunction

function automatic bit entry_hold_request(input logic [255:0] e);
  return e[86];
endfunction

function automatic bit entry_hold_commit(input logic [255:0] e);
  return e[87];
endfunction

function automatic bit entry_desc_only(input logic [255:0] e);
  return e[88];
endfunction

function automatic bit entry_sector_only(input logic [255:0] e);
  return e[89];
endfunction

function automatic int entry_hold_index(input logic [255:0] e);
  return int'(e[91:90]);
endfunction

// die contexts of the bench's lane models
bit          die_open       [LANES][DIES];
int          die_class      [LANES][DIES];
int          die_rate       [LANES][DIES];
int          die_offset     [LANES][DIES];
int          die_seq        [LANES][DIES];
bit          die_opened_any [LANES][DIES];

function automatic void lane_model_reset(input int lane);
  for (int d = 0; d < DIES; d++) begin
    die_open[lane][d] = 0;
    die_class[lane][d] = 0;
    die_rate[lane][d] = 0;
    die_offset[lane][d] = 0;
    die_seq[lane][d] = 0;
    die_opened_any[lane][d] = 0;
  end
endfunction

function automatic void die_open_stripe(input int lane, input int die, input int wear_class, input int rate);
  die_seq[lane][die] = die_opened_any[lane][die] ? ((die_seq[lane][die] + 1) & 32'hFFFF) : 0;
  die_opened_any[lane][die] = 1;
  die_open[lane][die] = 1;
  die_class[lane][die] = wear_class;
  die_rate[lane][die] = rate;
  die_offset[lane][die] = 0;
endfunction
