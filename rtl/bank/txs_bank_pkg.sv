package txs_bank_pkg;

  // way metadata, 32 bits of a metadata macro row
  typedef struct packed {
    logic [2:0] spare;
    logic [8:0] tail;
    logic [8:0] head;
    logic       waiter;
    logic [7:0] count;
    logic       write;
    logic       valid;
  } way_meta_t;

  // node entry in the own macro
  typedef struct packed {
    logic [7:0] spare;
    logic       write;
    logic [6:0] slot;
  } own_entry_t;

  // node entry in the link macro
  typedef struct packed {
    logic [5:0] spare;
    logic       next_write;
    logic [8:0] next;
  } link_entry_t;

endpackage
