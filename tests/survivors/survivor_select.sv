// Run-time choice of the one mutant that the shadow copy carries (+mutant=NAME), by name and instance.
package survivor_select;

  function automatic bit chosen(input string name, input string scope, input string path);
    string wanted;
    string place;
    place = {"u_survivor.shadow.", scope};
    if (!$value$plusargs("mutant=%s", wanted) || wanted != name)
      return 1'b0;
    if (path.len() < place.len() || path.substr(path.len() - place.len(), path.len() - 1) != place)
      return 1'b0;
    $display("SURVIVOR mutant %s in %s", name, path);
    return 1'b1;
  endfunction

endpackage
