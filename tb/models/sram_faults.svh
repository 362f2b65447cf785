// SRAM faults for the memory self-test
`ifndef SRAM_FAULTS_SVH
`define SRAM_FAULTS_SVH

// The bench sets the fault between tests, and every SRAM model reads it at
// each access, so that no bench code reaches into the design. The bench's
// reference of the self-test applies the same functions.
package sram_faults;

  localparam int SRAMS = 9;
  localparam int WORDS = 256;

  typedef enum int {
    STUCK_CELL,
    TRANSITION,
    ADDRESS_ALIAS,
    WORD_COUPLING,
    BIT_COUPLING,
    NO_FAULT
  } fault_class_t;

  localparam int FAULT_CLASSES = 5;

  // word is A: the faulty word, the word an alias reaches, or the aggressor.
  // other_word is B for an alias and V for word coupling. bit_index is b, or
  // the aggressor's bit a, and victim_bit is v. rising selects the trigger
  // (a transition fault then cannot rise), and value is the stuck or forced
  // value.
  typedef struct {
    fault_class_t kind;
    int sram;
    int word;
    int other_word;
    int bit_index;
    int victim_bit;
    bit rising;
    bit value;
  } fault_t;

  fault_t fault = '{kind: NO_FAULT, sram: -1, word: 0, other_word: 0, bit_index: 0, victim_bit: 0, rising: 1'b0,
                    value: 1'b0};

  // one access as the model and the reference apply it
  typedef struct {
    logic [127:0] read_data;
    logic [127:0] stored;
    bit disturbs;
    logic [127:0] victim;
  } access_t;

  function automatic bit contains(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string sram_name(input int sram);
    case (sram)
      0: return "u_act_mem_0";
      1: return "u_act_mem_1";
      2: return "u_act_mem_2";
      3: return "u_act_mem_3";
      4: return "u_act_scale_mem";
      5: return "u_wgt_mem_0";
      6: return "u_wgt_mem_1";
      7: return "u_wgt_mem_2";
      8: return "u_wgt_scale_mem";
      default: return "none";
    endcase
  endfunction

  // SRAM number from a model's instance path, as the register map numbers them
  function automatic int sram_of(input string path);
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (contains(path, sram_name(sram))) return sram;
    end
    return -1;
  endfunction

  function automatic int width_of(input int sram);
    return sram == 4 || sram == 8 ? 32 : 128;
  endfunction

  function automatic bit faulty(input int sram);
    return fault.kind != NO_FAULT && fault.sram == sram;
  endfunction

  function automatic bit triggers(input logic old_bit, input logic new_bit);
    return fault.rising ? old_bit === 1'b0 && new_bit === 1'b1 : old_bit === 1'b1 && new_bit === 1'b0;
  endfunction

  // word that an access to an address reaches
  function automatic int word_of(input int sram, input int address);
    if (faulty(sram) && fault.kind == ADDRESS_ALIAS && address == fault.other_word) return fault.word;
    return address;
  endfunction

  // word that a write to the faulty word may disturb
  function automatic int victim_of(input int sram);
    return faulty(sram) && fault.kind == WORD_COUPLING ? fault.other_word : 0;
  endfunction

  // Apply one access to a word: old is the word it reaches and victim_old
  // the word that victim_of names
  function automatic access_t access(input int sram, input int word, input logic [127:0] old, input bit write,
                                     input logic [127:0] data, input logic [127:0] victim_old);
    access_t result;
    result.read_data = old;
    result.stored = data;
    result.disturbs = 1'b0;
    result.victim = victim_old;
    if (!faulty(sram) || word != fault.word) return result;
    if (fault.kind == STUCK_CELL) result.read_data[fault.bit_index] = fault.value;
    if (!write || !triggers(old[fault.bit_index], data[fault.bit_index])) return result;
    case (fault.kind)
      TRANSITION: result.stored[fault.bit_index] = old[fault.bit_index];
      BIT_COUPLING: result.stored[fault.victim_bit] = data[fault.bit_index];
      WORD_COUPLING: begin
        result.disturbs = 1'b1;
        result.victim[fault.victim_bit] = fault.value;
      end
      default: ;
    endcase
    return result;
  endfunction

  function automatic string class_name(input fault_class_t kind);
    case (kind)
      STUCK_CELL: return "stuck cell";
      TRANSITION: return "transition fault";
      ADDRESS_ALIAS: return "address alias";
      WORD_COUPLING: return "coupling between words";
      BIT_COUPLING: return "coupling between bits";
      default: return "no fault";
    endcase
  endfunction

  function automatic string describe(input fault_t value);
    case (value.kind)
      STUCK_CELL: return $sformatf("word %0d bit %0d stuck at %0d", value.word, value.bit_index, value.value);
      TRANSITION: return $sformatf("word %0d bit %0d cannot %s", value.word, value.bit_index, value.rising ? "rise" : "fall");
      ADDRESS_ALIAS: return $sformatf("address %0d reaches word %0d", value.other_word, value.word);
      WORD_COUPLING: begin
        return $sformatf("a %s of word %0d bit %0d sets word %0d bit %0d to %0d", value.rising ? "rise" : "fall",
                         value.word, value.bit_index, value.other_word, value.victim_bit, value.value);
      end
      BIT_COUPLING: begin
        return $sformatf("a %s of word %0d bit %0d leaves bit %0d at its value", value.rising ? "rise" : "fall",
                         value.word, value.bit_index, value.victim_bit);
      end
      default: return "no fault";
    endcase
  endfunction

endpackage

`endif
