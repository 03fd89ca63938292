# the accept term renamed, as a synthesis run without the keep attribute would leave it
set net [[ord::get_db_block] findNet u_packer.mimo_accept]
$net rename accept_unnamed
