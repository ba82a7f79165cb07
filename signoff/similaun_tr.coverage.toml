# test mode
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? rst_n : released"]
reason = "test_mode is low in operation and the functional bench runs no scan, so the pad reset is never selected here"

[[coverage.exclude]]
module = "similaun_core"
text = ["test_mode ? rst_n : rst_n && !soft_reset[input_index]"]
reason = "test_mode is low in operation and the functional bench runs no scan, so the pad reset is never selected here"

# host interface
# dispatcher
[[coverage.exclude]]
module = "input_parser"
text = ["end else if (in_payload && pusi && pes_state == 2'd0 && chunk_open) begin"]
reason = "every chunk that a packet opens before its payload (PCR, break, flush) is closed before the first payload byte is taken, and a packet's last chunk is closed at its end"

[[coverage.exclude]]
module = "input_parser"
text = ["end else if (byte_index == 8'd11) begin"]
reason = "the PCR chunk is closed in the step after byte 11, before byte 12 is taken, so bytes 6 to 11 are the only ones seen with it open"

[[coverage.exclude]]
module = "input_parser"
text = ["end else if (header_index == 4'd7) begin"]
reason = "a picture coding extension is recognised at its fifth byte and left at its eighth, so bytes six to eight are the only ones seen with it"

[[coverage.exclude]]
module = "input_parser"
text = ["end else if (in_payload) begin"]
reason = "a program packet has a byte outside both its adaptation field and its payload only with adaptation_field_control 00 or a short adaptation field without payload, which ISO/IEC 13818-1 reserves and forbids"

# multiplexer
[[coverage.exclude]]
module = "ts_mux"
text = ["mux_data[5:0] > 6'd32 ? 6'd32", "walk_word[5:0] > 6'd32 ? 6'd32"]
reason = "no record carries more than 32 bytes, so a header never asks for more"

[[coverage.exclude]]
module = "ts_mux"
text = ["taken = {5'd0, available} > room ? room[2:0] : available;", "if (taken != available) begin", "packet_bytes == 8'd184 ? 2'b01 : 2'b11"]
reason = "48 ring words carry at most 172 payload bytes, because every record of 32 bytes has its own header word, so a packet never fills its 176 or 184 bytes"

# engine, as reached through the dispatcher
[[coverage.exclude]]
module = "engine_control"
text = ["default: ;"]
reason = "table writes and undefined kinds leave at C_DISPATCH, so every kind that reaches C_PROCESS or C_BEGIN has an item of its own"

[[coverage.exclude]]
module = "engine_control"
text = ["if (words_left == 6'd0) state <= C_HEADER;"]
reason = "the dispatcher writes no copy, continuation or PES start chunk without bytes, and matrix and table write chunks always have words, so these states never begin with no word left"

[[coverage.exclude]]
module = "engine_control"
text = ["if (chunk_kind == CHUNK_PES_START && chunk_bytes == 8'd0) begin"]
reason = "the dispatcher's PES start chunks carry at least the nine bytes of a PES header"

[[coverage.exclude]]
module = "engine_control"
text = ["default: state <= C_HEADER;"]
reason = "every transition names one of the 19 defined states, so no other state code occurs"

[[coverage.exclude]]
module = "engine_decoder"
text = ["if (luminance) begin"]
reason = "Verilator counts neither arm of an if whose arms return from inside a case, yet both arms run in every intra macroblock, for its luminance and its chrominance DC sizes"

[[coverage.exclude]]
module = "engine_decoder"
text = ["return intra ? S_DC_SIZE : S_FIRST_COEFFICIENT"]
reason = "a non-intra macroblock has blocks only with coded_block_pattern, whose step comes first and chooses the next state itself"

[[coverage.exclude]]
module = "engine_decoder"
text = ["pattern_result[2:0] == 3'd0", "next_pending[P_BLOCKS] ? S_FIRST_COEFFICIENT : S_MB_NEXT"]
reason = "coded_block_pattern 0 must not be used with 4:2:0 chroma (ISO/IEC 13818-2, table B.9), and 4:2:0 is the only chroma format supported"

[[coverage.exclude]]
module = "engine_encoder"
text = ["if (picture == 3'd2) begin"]
reason = "Verilator counts no pass through an if arm that returns from inside a case, yet the arm codes every non-intra macroblock type of a P picture, as the conditions inside it show"

[[coverage.exclude]]
module = "engine_packer"
text = ["if (drop && open) pointer_next = header_slot;"]
reason = "the dispatcher sends a flush, which closes the program's open record, before every initialize mark but the first after a reset, and a reset empties the rings"

[[coverage.exclude]]
module = "engine_packer"
text = ["in_sum[21] ? 21'h1F_FFFF"]
reason = "no slice or macroblock of a Main Level stream reaches 2^21 bits, because a picture must fit the VBV buffer of 1,835,008 bits"

[[coverage.exclude]]
module = "engine_rate"
text = ["(difference[29] && difference[28:25] != 4'hF)"]
reason = "only a requantized macroblock gives a negative count, and with under 10,000 input bits (six blocks of 64 escapes and a header) ratio times its bits stays below 2^25"
