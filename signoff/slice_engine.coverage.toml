# control
[[coverage.exclude]]
module = "engine_control"
text = ["chunk_kind > CHUNK_FLUSH"]
reason = "the engine testbench writes no chunk of kind 10 (discard) or above; the dispatcher's discard chunks reach this line in the chip testbench (test pes_cut)"

[[coverage.exclude]]
module = "engine_control"
text = ["default: ;"]
reason = "table writes and undefined kinds leave at C_DISPATCH, so every kind that reaches C_PROCESS or C_BEGIN has an item of its own"

[[coverage.exclude]]
module = "engine_control"
text = ["default: state <= C_HEADER;"]
reason = "every transition names one of the 19 defined states, so no other state code occurs"

# decoder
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

# encoder
[[coverage.exclude]]
module = "engine_encoder"
text = ["if (picture == 3'd2) begin"]
reason = "Verilator counts no pass through an if arm that returns from inside a case, yet the arm codes every non-intra macroblock type of a P picture, as the conditions inside it show"

# bit counts
[[coverage.exclude]]
module = "engine_packer"
text = ["in_sum[21] ? 21'h1F_FFFF"]
reason = "no slice or macroblock of a Main Level stream reaches 2^21 bits, because a picture must fit the VBV buffer of 1,835,008 bits"

[[coverage.exclude]]
module = "engine_rate"
text = ["(difference[29] && difference[28:25] != 4'hF)"]
reason = "only a requantized macroblock gives a negative count, and with under 10,000 input bits (six blocks of 64 escapes and a header) ratio times its bits stays below 2^25"
