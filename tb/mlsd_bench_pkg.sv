// Bench helpers

package mlsd_bench_pkg;

  // Random numbers
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    longint span = longint'(high) - longint'(low) + 1;
    if (span <= 1) return low;
    return low + int'(longint'(next_random(state)) % span);
  endfunction

  function automatic logic [63:0] mix_seed(input string text, input int number, input int salt);
    logic [63:0] hash = 64'hCBF29CE484222325;
    for (int i = 0; i < text.len(); i++) hash = (hash ^ 64'(text[i])) * 64'h100000001B3;
    hash = (hash ^ 64'(number)) * 64'h100000001B3;
    hash = (hash ^ 64'(salt)) * 64'h100000001B3;
    return (hash == 0) ? 64'h1 : hash;
  endfunction

  // Note text
  function automatic string note_text(input logic [55:0] packed_text);
    string text = "";
    logic [7:0] character;
    for (int i = 6; i >= 0; i--) begin
      character = packed_text[8 * i +: 8];
      if (character != 0) text = {text, $sformatf("%c", character)};
    end
    return text;
  endfunction

endpackage
