# Register acknowledge renamed in the SS functional model

edit_view liberty_func_SS {pin\("reg_ack"\)} {pin("reg_acknowledge")}
