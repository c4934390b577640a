package back_pipeline_pkg;

  // point_data[59:38] as carried by the vertex stream
  typedef struct packed {
    logic       half;
    logic [5:0] column;
    logic [1:0] row_edge;
    logic [1:0] row_op;
    logic [1:0] shared;
    logic [2:0] ref1;
    logic [2:0] ref0;
    logic       emit;
    logic       last;
    logic       first;
  } topology_t;

  typedef struct packed {
    logic [23:0] x;
    logic [23:0] y;
  } position_t;

  typedef struct packed {
    position_t   position;
    logic [23:0] z;
  } vertex_t;

  typedef struct packed {
    logic [5:0]  slot;
    topology_t   topology;
    vertex_t     vertex;
  } queue_entry_t;

  // field order matches one edge of triangle_data and one row buffer word
  typedef struct packed {
    logic [47:0] c;
    logic [24:0] b;
    logic [24:0] a;
  } edge_t;

  // triangle_data[469:294]
  typedef struct packed {
    logic             last;
    logic             first;
    logic [5:0]       slot;
    logic [23:0]      y_max;
    logic [23:0]      y_min;
    logic [23:0]      x_max;
    logic [23:0]      x_min;
    logic [2:0][23:0] depth;
  } shape_t;

  typedef struct packed {
    shape_t      shape;
    edge_t [2:0] edges;
  } triangle_t;

  typedef struct packed {
    logic            push;
    logic            collect;
    logic [2:0][1:0] unit_slot;
    logic [2:0]      from_read;
    logic            from_shared;
    logic [1:0]      shared_index;
    logic            collector_negate;
  } merge_t;

  typedef struct packed {
    logic       read;
    logic       write;
    logic [1:0] edge_index;
    logic       half;
    logic [5:0] column;
  } row_access_t;

  // one issue cycle of a triangle, carried from T1 to D3
  typedef struct packed {
    merge_t      merge;
    row_access_t row;
    shape_t      shape;
  } part_t;

  localparam logic [1:0] ROW_WRITE = 2'd1;
  localparam logic [1:0] ROW_READ = 2'd2;
  localparam logic [1:0] NO_EDGE = 2'd3;

  function automatic edge_t negate_edge(input edge_t value);
    edge_t result;
    result.a = -value.a;
    result.b = -value.b;
    result.c = -value.c;
    return result;
  endfunction

endpackage
